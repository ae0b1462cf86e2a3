# Tree builder options for laypnr

# Aim at 0.18 ns on register clock pins at the aged slow corner, which keeps
# them under the 150 ps that sign-off allows at the typical corner (0.20 ns
# left 37 pins at up to 194 ps), and at 0.35 ns on every other net of the
# trees, under the 0.40 ns clock limit.
set tree_options {-max_sink_slew 0.18 -max_slew 0.35}
