# Full part, eight rows

PART_ROWS := 8
PART_SUFFIX :=
PART_BUILD := build
PART_GRADES := 1000 1100
