# The grade's functional constraints with less setup uncertainty than the
# base's. grade_sources_check must refuse them.
s/^set_clock_uncertainty -setup 25 \[get_clocks clk\]/set_clock_uncertainty -setup 15 [get_clocks clk]/
