BENCH := resets
DATA := expect_b.hex
include ../common/bench.mk
