BENCH := weights
DATA := expect_3.hex
include ../common/bench.mk
