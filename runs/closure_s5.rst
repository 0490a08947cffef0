.. ------------------------------------------------------------------------------
.. closure_s5.rst
.. Top closure, run S5
.. ------------------------------------------------------------------------------

=======================
Top Closure, Run S5
=======================

1 Causes Found in the S4 Databases
==================================

1.1 The flow's hold against sign-off's
--------------------------------------

On S4's routed top the change stage read -16.9 ps of hold at FF and
sign-off -2.5 ps. One path shows the cause. Loaded with the fast corner
alone and the extracted SPEF, the flow put the input delay of
``rate_data[5]`` at the arrival of a reference register 266.5 ps after the
clock edge, where sign-off's own constraints put it at 277.4 ps
(``boundary[7].rate_data_out[22]_reg/CLK``)::

    flow      266.5172  266.5172   clock network delay (propagated)
              -12.9216   slack (VIOLATED)
    sign-off  0.2774 ^ boundary[7].rate_data_out[22]_reg/CLK
              -0.0020   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks while the constraints are read. Every stage
after the tree read its constraints before any parasitics, so the pick was
made on ideal wires and stayed wrong once the wires were known; sign-off
reads its constraints after extraction. The mean at FF on S4's routed top
is 296.1 ps over 3,429 registers. Stages after the tree now load placement
or extracted parasitics before the constraints.

1.2 Slews on long nets
----------------------

All 13 data slews of S4 at SS, apart from the constant nets, sit on the
input of a buffer that a ``BUFx12f`` at the west pins drives through a
single wire of 133 to 167 um (``pt_in[122]``: ``wire3508`` at x = 2 um to
``place8803`` at x = 163 um, 439 ps). Placement parasitics read them within
the 25% margin. The top's repair now cuts nets at 100 um, below the
resizer's own optimum of 151 um for the buffer.

1.3 Spare flops' clock pins
---------------------------

Hung on the net of the nearest ungated functional flop, a spare flop kept
its own place, up to tens of um from that flop, and the leaf's wire to it
gave 10 clock pins up to 100.5 ps of slew at TT. A spare flop more than 5
um from the flop whose leaf it takes is now moved beside it; its cluster's
other cells stay. On the trial top 39 of 66 moved, and the spare check
still passed (largest distance 16.9 um).

1.4 The clock target
--------------------

The project's clock check compares nominal latencies (midway between early
and late). The balance compared late arrivals, derated by 5%, against the
partitions' insertion from their views, which is nominal, so every
partition's inside came out about 9 ps late. It also aimed the partitions
at the registers' median where the check uses the mean. The insertion is
now scaled by the late derate and the target is the mean.

1.5 The scan inputs
-------------------

Chains 2, 4 and 6 began on ``clk_csr`` flops, the smaller domain first. The
functional constraints time ``scan_in`` against ``clk_core``, so the first
link was a crossing whose bound (1,111 ps, clock latency ignored) still
counted the port's 445 ps from the core clock's mean arrival. It read -20.4
ps at global route in S4 and -56.6 ps in a trial::

    Startpoint: scan_in[2] (input port clocked by clk_core)
    Endpoint: u_csr_reset_sync.stage2_reg
                   445.0 1025.1 ^ input external delay
                         -55.2   slack (VIOLATED)

Each chain now starts on its ``clk_core`` run.

1.6 The change stage's routing
------------------------------

The incremental detailed route after the change stage's cells assigns
tracks to every net again, and in S3, S4 and the trial it stopped on a pin
without an access point on an untouched net (``u_arbiter0.outstanding\[7\]_reg/SE``
in the trial). The stage now gives the incremental route 20 passes and,
when it stops or leaves markers, destroys every signal wire and routes the
level again on the global routes that the database keeps for every net.
