# The 1.15 GHz grade's top: its IR check with no current drawn by the partitions, to part the top's own cells' drop
# from the partitions' (make ir-top-cells; make check-ir-budget reads it)
include = "signoff/emlu_top_1150.toml"
name = "emlu_top_1150-top-cells"

[power]
macro_mw.emlu_stage = 0.001   # the least that the check takes; 1 uW against 56.88 mW
