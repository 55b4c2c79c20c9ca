# ============================================================================
# clock_even.tcl : laypnr evens out the routed clock tree
# ============================================================================
#
# POST_DETAIL_ROUTE_TCL of the routing stage, set by tools.mk. The routed
# leaves spread the tree's arrivals wider than the estimates that built it,
# and the earliest registers include port registers on the west edge.
# laypnr's repair_clock_tree retunes the tree's cells on the routed design,
# routes and extracts again, and keeps a round only where skew falls.

set rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $rules

# The port budgets' reference register is found from the extracted wires.
read_sdc $::env(CONSTRAINTS_SDC)

repair_clock_tree -max_skew 40 -judge_by skew -extract_args [list -ext_model_file $rules]
