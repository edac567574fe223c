# Budget model, bad case: every arc without the tile's insertion delay
/^insertion /s/ [0-9.]*/ 0/g
