# expect: registers without partner
# A spare flip-flop under another name, which the proof must not accept
s/spare_00_flop_hclk_0 /extra_00_flop_hclk_0 /
