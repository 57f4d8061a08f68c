# 1.2 GHz grade: clk at 833 ps. Read ahead of func.sdc, which takes the period from here for the
# clock and the bounds of the register bridge crossings; nothing else differs.
set ::clk_period 833
