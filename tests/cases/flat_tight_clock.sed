# A functional clock of 700 ps in place of 1176 ps: setup must fail at SS.
s/^set clk_period 1176$/set clk_period 700/
