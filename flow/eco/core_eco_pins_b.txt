# Pins on which the routed ECO stage's router stopped with DRT-1231 in
# runs R8 and R9 of revision B (make signoff, THREADS=8). Written from the
# stage's logs of those runs. The stage clears the nets of these pins'
# cells from its first attempt, and adds any pin of a later stop.
u_broadcast/lane_elem_data\[51\]$_DFFE_PP_/D
u_adder_tree/capture_tag\[1\]$_DFFE_PP_/SI
u_chain_adder/slot_local_data\[9\]\[9\]$_DFFE_PP_/SI
u_ingress/head_kind\[6\]$_SDFFCE_PP0P_/SI
