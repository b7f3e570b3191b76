BENCH := widths
DATA := expect.hex
include ../common/bench.mk
