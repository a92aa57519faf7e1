# A repair round of flow/scripts/eco.tcl whose repairs time the nets that they
# change on a placement estimate, while every other net keeps the extraction
# that the round reads (ECO_SPEF). flow/eco.mk runs the top's rounds of the hold
# and transition ECO with it.
#
# eco.tcl alone leaves the resizer without a parasitics source, so a net that a
# repair makes has no parasitics and is timed with its pins' load and no wire
# (EST-0027). In the top's second ECO round on a copy (runs/ct_top_eco.rst) a
# slew buffer put 22 loads of the table read on such a net: the round estimated
# setup +10.8 ps and read -18.8 ps once routed, and the stage behind the buffer
# read 26.4 ps estimated and 67.7 ps routed. With placement as the source, set
# before the database is read, the same repair timed that stage at 51.6 ps, saw
# the table read at -19.6 ps after the slew repair and took it to +10.1 ps by its
# estimate; the nets of the cells that it resized kept their extracted loads.
est::set_parasitics_src placement
source $::env(FLOW_DIR)/scripts/eco.tcl
