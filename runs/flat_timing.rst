.. ------------------------------------------------------------------------------
.. flat_timing.rst
.. Flat timing and clock checks on the routed slice and the routed top
.. ------------------------------------------------------------------------------

=========================
Flat Timing, First Pass
=========================

1 Run
=====

``tools/flat_timing.tcl`` ran with ``FLAT_TOP_STAGE=route``: the slice's
final netlist and SPEF of run S1 under all eight copies, and the top's
routed database and its extraction before the change stage, since the top
has no final database yet. No net was left unannotated in any run. In shift
the clock gates' test enable is left free as a static input, so that
OpenSTA times the registers behind them (with it held at 1, 15,420
endpoints were untimed).

.. table:: Flat timing (ps), slice final with the top at route

   ========  =========  ========  ========  ========  =========
   Run       Setup WNS  TNS       Hold WNS  TNS       Endpoints
   ========  =========  ========  ========  ========  =========
   func SS   -18.4      -90       -36.8     -677      50,860
   func FF   +204.5     0         -23.5     -560      50,860
   shift SS  -4,224     -361,470  -36.8     -754      71,233
   shift FF  -3,638     -319,677  -23.5     -618      71,233
   ========  =========  ========  ========  ========  =========

Across the slice boundaries setup is +24.6 ps at SS and hold +0.97 ps at FF.
The functional misses lie inside the top, before its repair. The shift
misses come from the top's shift constraints: ``scan_en``, delayed 4 ns on
``clk_core``, reaches the scan enables of ``clk_csr`` registers under the
1.111 ns bound between the clocks.

2 Clock checks
==============

``tools/check_clocks.tcl`` passes on the routed slice: the 150 port
registers lie within 14.4 ps (SS) and 6.8 ps (FF) of the mean latency of
156.7 and 100.4 ps, and the timing view's clock paths agree with the layout
within 10 ps. At the top, the eight slice pins plus insertion agree within
29 ps around a target of 456.5 ps at SS, but the top's registers average
524 ps and 2,443 of 3,186 lie outside the 55.6 ps window.

3 Findings
==========

Synthesis merged the eight copies of the registers that drive ``now``,
``now_load`` and the reset into the slices, so 34 top registers drive all
eight slices instead of one register beside each partition. Neither tool
has run on the top's final database.
