# Full part, eight rows

PART_ROWS := 8
PART_SUFFIX :=
PART_BUILD := build
PART_GRADES := 1000 1100

# Core edge after which reset_core lowers the core reset, two words before the end of the fourth drain of its GEMM
PART_RESET_EDGE := 220
