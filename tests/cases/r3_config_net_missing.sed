# expect: is touched but not excepted
# The frozen exceptions without the net of address bit 2
s/ "net225",//
