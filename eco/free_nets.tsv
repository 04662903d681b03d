# unchanged nets routed again with the change, each from a router marker of the change
# after the first router call of make eco-logic at 8 threads (run r21: the first five on commits 00c5046 and c4cf337, the last on cc36250)
_006055_	unchanged net in a marker of the change: eco_version_tie_12 load path
net6709	unchanged net in a marker of the change: eco_version_tie_12 and _14
net8142	unchanged net in a marker of the change: spare_g10_tie
_002425_	unchanged net in a marker of the change: spare_g19_tie
net7057	unchanged net in a marker of the change: spare_g02_tie
_021592_	unchanged net in a marker of the change: M2 short with _021469_, a net routed again over spare flop metal
