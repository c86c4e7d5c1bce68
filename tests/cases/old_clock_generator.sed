# The bench's clock generator before the grid schedule: every half period is the delay
# clk_period / 2, rounded to the 1 ps grid on its own, so at 6.667 ns each cycle lasts 6.668 ns
# and the edges drift 1 ps per cycle. make check-clock-refuses runs the bench with this change,
# where the mean-period check must fail.
s|^      #((clk_toggle_ps(j) - clk_toggle_ps(j - 1)) / 1000.0);$|      #(clk_period / 2.0);|
