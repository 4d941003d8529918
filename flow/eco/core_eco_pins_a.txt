# Pins on which the routed ECO stage's router stopped with DRT-1231 in
# runs R8 and R9 of revision A (make signoff, THREADS=8). Written from the
# stage's logs of those runs. The stage clears the nets of these pins'
# cells from its first attempt, and adds any pin of a later stop.
u_egress/fence_entry\[6\]\[2\]$_DFFE_PP_/SI
