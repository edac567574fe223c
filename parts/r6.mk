# Six-row derivative

PART_ROWS := 6
PART_SUFFIX := _r6
PART_BUILD ?= build/r6
PART_GRADES := 1000
