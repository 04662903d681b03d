# unchanged nets routed again with the repair round's buffers, each from a router marker at a new
# hold buffer's output pin after the third repair round of run r22 (commit 6b20d65, make eco-round at 8 threads)
_064961_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12275
_040494_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11816
_040752_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11999
net7603	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12053
clknet_leaf_149_clk_regs	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12023
_049070_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11684
net6451	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11897
clknet_3_3_0_hclk	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11904
clknet_leaf_128_clk_regs	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11682
_001001_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12218
clknet_leaf_175_clk_regs	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12152
scan_enable_1_339	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11722
net6068	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12017
net7406	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11737
net5883	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12281
_010674_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11703
scan_enable_1_341	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11931
_001904_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11833
_001907_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net12175
_002224_	unchanged net in a marker of the repair round: held M2 wire at the output pin of the buffer driving eco_hold_net11950
