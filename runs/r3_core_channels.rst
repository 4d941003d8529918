===================================
R3: top global route, open channels
===================================

The top of the gated-ingress RTL was placed on the routed lane's views
(``make core-groute``, 4 threads) and met setup at placement and after its
clock tree::

    placed: WNS 0.034 ns, TNS 0.000 ns, 34609 cells, region utilization 47.8% (48.5% with taps)
    4_cts: setup 0.025 ns (TNS 0.000) slow, 0.327 ns fast; hold -0.008 ns slow, -0.001 ns (TNS -0.001) fast

Global routing had no overflow, but the first timing on its parasitics
was far off::

    groute: before repair WNS -0.492 ns, TNS -14.575 ns, hold -0.036 ns

Every failing path lay inside ``u_adder_tree/u_add_low``. Its launch flop
was clocked 138 ps after its capture flop, and single nets of 30 to 37 fF
behind x1 drivers gave slews of 300 to 500 ps. The adder's cells stood
between x = 25 and 155 um in the channels between the lanes, while the rest
of the adder tree stood in the band at x = 185 um. Timing-driven global
placement had spread them there because the band is dense and the three
channels offer 3,200 um2 of free rows. The placement estimate does not
show the wire resistance of such nets, so the miss appeared only at global
route.

=======================================  ==============  ===============
Unit                                     Cells           x range (um)
=======================================  ==============  ===============
``u_adder_tree/u_add_low``               2,263           25.2 to 154.5
``u_adder_tree/u_add_high``              2,166           180.6 to 195.7
``u_adder_tree/u_add_total``             2,138           184.4 to 193.3
``u_broadcast``                          4,403           139.3 to 183.5
=======================================  ==============  ===============

The run was stopped during the repair that followed. The placement stage
(``flow/pnr/core_place.tcl``) now puts a soft placement blockage over each
channel between lanes, from the core's west edge to 8 um short of the
lanes' east pins, so global placement leaves them to the scan wires, while
repair buffers and the port registers near the lane pins may still stand
there. Run R4 is the next pass.
