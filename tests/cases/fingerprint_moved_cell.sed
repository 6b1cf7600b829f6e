# expect: cells differ
# One spare tie moved 100 um to the right, as a rebuilt base with a moved cell would have it
/^ *- spare_00_tie_high /s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /
