# A copy whose origin is 12 nm off the 48 nm rule: its M4 and M5 pins leave the top's tracks
set origin_y 12
set origin_x 12
