# Tree builder options for laypnr

# Aim at 0.20 ns on register clock pins at the aged slow corner, which keeps
# them under the 150 ps that sign-off allows at the typical corner, and at
# 0.35 ns on every other net of the trees, under the 0.40 ns clock limit.
set tree_options {-max_sink_slew 0.20 -max_slew 0.35}
