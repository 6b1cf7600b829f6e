# Scan chain 3 cut off from its scan output
# expect: chain 3 does not run from scan_in to scan_out
s/^\(    - [^ ]* \)( PIN scan_out\[3\] ) /\1/
