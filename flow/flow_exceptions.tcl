# The lane clock pins carry an output budget against clk_dac, and once the
# tree is built the timer checks the clock that arrives there as data. The
# lane windows time these pins, so the flow leaves that check out.
set_false_path -to [get_ports lane_*_clk]
