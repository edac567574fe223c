# Six-row derivative cluster settings

# Spare grid of 10 x 11 on the shorter die, which again puts two columns into the spine and the middle row into
# the channels
set spare_pitch_x 18.84
set spare_pitch_y 21.2

# Widen the M8 and M9 straps out to the result banks, the band's widest reach
set macro_band 53.2

# Start the M6 straps 2.16 um higher, on the north tiles' own. From 0.513 um the last pair lay against the north
# edge of the 233.28 um die, where the router shorted five DSP pins to it.
set m6_offset 2.673
