# A flip-flop off the chains that is no spare cell: a spare flip-flop of the top under another name
s/\bspare_0_dfrtp_1_0\b/extra_register/
