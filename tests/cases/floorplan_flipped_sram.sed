# Codebook bank 0 SRAM turned back to R0, so its pins face away from the channel
# expect: not in its planned orientation
0,/fakeram_256x128 + FIXED ( [0-9]* [0-9]* ) FN /s/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN /\1 N /
