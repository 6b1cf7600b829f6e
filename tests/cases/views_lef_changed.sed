# expect: differ
# The color valid pin moved from the east edge to the west edge of the abstract, a LEF that is no longer the committed abstract
/^  PIN col_valid$/,/^  END col_valid$/s/^\( *RECT\) .*/\1 0 40.032 0.084 40.056 ;/
