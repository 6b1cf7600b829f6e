# Bad case for the placement checks: the fabric clock is missing, so its flip-flops are unclocked
source [file join [file dirname [info script]] .. .. constraints func.sdc]
delete_clock [get_clocks hclk]
