# SPEED GRADE
# core_clk's period in ps at SS. Both levels' constraints source this file, make reads the line for
# the flow and the simulator, and scripts/grade.py writes it into the design files.
# 909 is the 1.1 GHz grade. The 1.0 GHz grade is release 1.2, built from that release's commit.
set core_period 909
