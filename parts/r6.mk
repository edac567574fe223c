# Six-row derivative

PART_ROWS := 6
PART_SUFFIX := _r6
PART_BUILD ?= build/r6
PART_GRADES := 1000

# The drain is four words shorter than the full part's, so the reset edge of reset_core moves four edges earlier
PART_RESET_EDGE := 216
