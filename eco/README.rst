.. ------------------------------------------------------------------------------
.. README.rst
.. Respin changes, their patches and equations
.. ------------------------------------------------------------------------------

===========================
Ringsted-TPS Respin Changes
===========================

1 Changes
=========

The respin carries two changes of the frozen design. Each is made on the
routed base database of its level with spare cells and metal only. The RTL,
testbench, reference model and constraint changes of each are a patch against
the frozen sources, so the base still builds from the committed files.

The patches are listed below in the order in which they are applied.

.. table:: Respin patches

   =============================  =============  ====================================================
   Patch                          Level          Change
   =============================  =============  ====================================================
   ``credit_stall_at_two.patch``  ``tps_top``    a port stops granting at two remaining credits
   ``sticky_clamp_bit.patch``     ``tps_slice``  ``SLICEk_STATUS`` bit 2 becomes a sticky clamp bit
   =============================  =============  ====================================================

The second patch applies only on top of the first. Its testbench hunk that
includes ``tps_tb_clamp.svh`` has the first patch's include of
``tps_tb_stall.svh`` in its context, so a dry run of it alone on a copy of
the committed sources (``patch -p1 --dry-run --fuzz=0``) fails at that hunk
of ``tb/tps_tb.sv``. After the first patch it applies with no fuzz. The RTL
hunks of the two patches change different files and each applies alone.

``make respin-src`` copies ``rtl``, ``tb``, ``model``, ``constraints`` and
``designs`` to ``build/respin_src``, applies both patches there with
``patch -p1`` and no fuzz, and points the copy's design descriptions at the
copy. A hunk that does not apply exactly fails the target, and the patch must
then be made again against the current sources: apply it with fuzz to a copy
of them (after the patches before it), check the result, and write it with
``diff -ruN`` against the same copy without it, as ``a/`` and ``b/``. The
respin's sign-off configurations (``signoff/tps_slice_respin.toml`` and
``signoff/tps_top_respin.toml``) read the copy.

The contents of each patch are listed below.

.. table:: Files changed by each patch

   =============================  ==============================================================
   Patch                          Files
   =============================  ==============================================================
   ``credit_stall_at_two.patch``  ``rtl/tps_port_arbiter.sv``, ``tb/tps_tb.sv``, ``tb/tps_tb_stall.svh`` (new), ``model/tps_model.py``, ``model/test_model.py``
   ``sticky_clamp_bit.patch``     ``rtl/tps_slice.sv``, ``constraints/tps_top/func.sdc``, ``constraints/tps_top/shift.sdc``, ``tb/tps_tb.sv``, ``tb/tps_tb_clamp.svh`` (new), ``model/tps_model.py``, ``model/test_model.py``
   =============================  ==============================================================

The rules that both changes give at the ports and registers are stated in the
interface specification, section 12.

2 Equations
===========

2.1 Credit stall at two
-----------------------

The grant enable of each port arbiter (``u_arbiter0`` and ``u_arbiter1``)
reads the registered credit counter ``credit_count[7:0]``. Only the term of its
two low bits changes, from an OR to an AND.

.. code-block:: text

   base:    credit_ok = c[7] | c[6] | c[5] | c[4] | c[3] | c[2] | c[1] | c[0]
   respin:  credit_ok = c[7] | c[6] | c[5] | c[4] | c[3] | c[2] | (c[1] & c[0])

   granted = token_found & credit_ok

Here ``c`` is ``credit_count``. The counter's next value is unchanged:
``credit_count + returned + credit_pulse - granted``, saturated at 255 and
loaded by a ``CREDITP`` write.

2.2 Sticky clamp bit
--------------------

The bit is one flip-flop on ``clk_core`` with a synchronous reset. Its inputs
are the slice's reset register ``rst``, the register bus input registers
(``cfg_valid_q``, ``cfg_write_q``, ``cfg_addr_q[3:0]``, ``cfg_wdata_q[2]``) and
the clamp event, which the base keeps by name with no load
(``clamp_event = commit.append & commit.clamp`` in ``u_core``).

.. code-block:: text

   status_clear    = cfg_valid_q & cfg_write_q
                     & ~cfg_addr_q[3] & ~cfg_addr_q[2] & ~cfg_addr_q[1] & ~cfg_addr_q[0]
                     & cfg_wdata_q[2]
   status_clamp'   = ~rst & (clamp_event | (status_clamp & ~status_clear))
   cfg_status_rsvd = status_clamp

The first five factors of ``status_clear`` are the status write strobe that
the base already forms for the other write-one-to-clear bits of
``SLICEk_STATUS``. A clamp in the cycle of a clearing write sets the bit. The
register holds ``status_clamp`` itself, so a flip-flop with only a QN output
gives its complement, and ``cfg_status_rsvd`` must carry the true value to
the top, which places it at bit 2 of the ``SLICEk_STATUS`` read. In the base
``cfg_status_rsvd`` is driven by a tie cell through its port buffer.

The patched ``tps_slice`` also carries a simulation-only assertion
(``sticky_clamp``, outside synthesis) that holds ``cfg_status_rsvd`` in every
cycle to the equation above, with the clearing write decoded again from the
status write strobe. Each cycle in which a clamp meets a clearing write is
printed with a running count, so the bench log shows that the sweep reached
it. ``make check-respin-bad`` runs the ``csr`` test on the patched copy and on
one where the write wins (``tests/cases/respin_clear_wins.patch``), and passes
when the first passes with at least one such cycle and the second stops at
the assertion. The respin's synthesized netlists are the same with and
without the assertion.

3 Physical change
=================

3.1 Method
----------

Each change is an OpenROAD script on the routed base database of its level:
``sticky_clamp_bit.tcl`` on ``tps_slice`` and ``credit_stall_at_two.tcl`` on
``tps_top``, with the shared procedures in ``metal_change.tcl``. No cell is
added, removed, moved or resized. Only the connections of spare cells and of
the cells that the changed logic feeds are altered, and only the changed nets
are routed again, in metal and vias.

A script finds its signals by the names that synthesis keeps (registers, the
kept ``clamp_event`` net and the ports). A net that it taps is first proved
by its function, evaluated from the Liberty functions of its fan-in cells
over every value of the registers that feed it, and the new logic is proved
the same way after the rewiring. A base whose synthesis differs stops the
script with the net and the table it found.

The spare cluster is chosen by the distance from its cells to the signals
that it must reach. The sticky bit takes only a cluster whose scan flip-flop
shares its clock leaf with functional flip-flops and sits in a scan chain, so
that its clock, scan input and scan output stay as the base built them.

Detailed routing holds every other signal and clock net. Their wires are
copied into fixed special wiring for the router and put back unchanged
afterwards, because the router otherwise rips up neighbours and clock wires
around each change. The base routed across the unused outputs of spare
cells, so a net with M1 or M2 wiring over a spare output that the change
connects is freed and routed again with it. Routing must end with no marker.

The router does not check corner spacing against held wiring. Each routing
is therefore followed by the design rule check that sign-off runs, on the
respin and on the base in the same box around the routed nets
(``check_routing.tcl``). Every marker that the base does not have becomes a
small keep-out on its layer, and the change is made again from the base with
the keep-outs in place, for at most six rounds (``route_rounds.tcl``). The
keep-outs are removed before the database is written. Where the router
cannot finish beside a keep-out, the held signal net of its marker is freed
in the next round. Freeing the held nets of the check's markers instead did
not converge: their new routes met other held nets, and the count of new
markers went from 12 to 9 to 12 over three rounds on the slice.

3.2 Spare cells used
--------------------

The sticky clamp bit uses five cells of one slice cluster. The functional
cell that is rewired is the port buffer of ``cfg_status_rsvd``, whose input
moves from its tie cell to the spare inverter.

.. table:: Spare cells of the sticky clamp bit

   ==========  =========================================================
   Cell        Function
   ==========  =========================================================
   SDFHx1      ``status_clamp``, next state on D, complement on QN
   NOR2x1      ``status_clear`` from the complements of the write strobe
               and of ``cfg_wdata_q[2]``
   NOR2x1      ``status_clamp & ~status_clear``
   AO22x1      ``~rst & (clamp_event | status_clamp & ~status_clear)``
   INVx2       ``status_clamp`` to the port buffer of ``cfg_status_rsvd``
   ==========  =========================================================

The credit stall at two uses one spare cell at each port arbiter. Synthesis
built ``credit_ok`` as an AND tree over the QN outputs of
``credit_countP[7:0]_reg``, a test of a zero count. The OR2 takes the
complements of bits 0 and 1 into the leaf of bit 0, and the leaf of bit 1 is
moved onto another input of its own AND gate, which leaves that gate's
result unchanged. The tree then tests ``credit_count < 3``.

.. table:: Spare cells of the credit stall at two

   ==========  ==============  ==================================================
   Cell        Arbiter         Function
   ==========  ==============  ==================================================
   OR2x2       ``u_arbiter0``  ``~c[0] | ~c[1]`` into the zero test's AND tree
   OR2x2       ``u_arbiter1``  ``~c[0] | ~c[1]`` into the zero test's AND tree
   ==========  ==============  ==================================================

3.3 Nets routed again
---------------------

The nets routed again are the new nets (named ``respin_*``), the tapped
nets, the tie nets of the used clusters, the scan output of the used
flip-flop and the freed nets. The figures below come from the change scripts
run on the base layouts that were current when the scripts were written. A
rebuilt base can give another cluster, other freed nets and another number
of rounds, and each run lists them in its ``eco.log`` and ``rounds.log``.

.. table:: Nets of each change on the trial bases

   ===============  ======  =======  =======  =======  =========  ======  =======
   Change           Spare   Cells    Nets     Freed    Keep-outs  Rounds  Clock
                    cells   rewired  changed  nets                        nets
                                                                          changed
   ===============  ======  =======  =======  =======  =========  ======  =======
   sticky clamp     5       1        11       9        17         4       0
   credit stall     2       3        10       1        0          1       0
   ===============  ======  =======  =======  =======  =========  ======  =======

3.4 Running
-----------

The respin is built by make from the base databases of ``build/flow``.

.. table:: Make targets of the respin

   ================  ============================================================
   Target            Result
   ================  ============================================================
   ``respin-slice``  ``build/flow/respin/tps_slice``: database, DEF, netlist,
                     SPEF, GDS, LEF and Liberty at SS, TT and FF
   ``respin-top``    the same in ``build/flow/respin/tps_top``, read against the
                     respin slice's views and GDS
   ``check-respin``  spare gate count and GDS XOR at both levels, and each
                     check's self-test
   ``handoff``       ``build/handoff/base`` and ``build/handoff/respin``, one
                     folder for each level
   ================  ============================================================

``tools/count_eco_gates.py`` compares the base and respin databases. It fails
on an added, removed, moved or resized instance, on any change to the pins or
wires of a clock net, and on more than 30 spare cells with changed
connections; it also lists the rewired functional cells and every net whose
wires differ. ``tools/xor_gds.py`` compares the GDS files on every layer but
M1 to M9 and V1 to V9 and fails on any difference. With ``--self-test`` each
tool builds a faulty copy of the base (an added, removed, moved and resized
cell, a register moved to another clock leaf and 31 rewired spare cells for
the gate count, a moved cell for the XOR) and must reject it.
