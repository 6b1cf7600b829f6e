# expect: registers without partner
# A spare flip-flop under another name, which the proof must not accept; it feeds the scan input of a lane register
s/spare_10_flop_clk_0 /extra_10_flop_clk_0 /
