Release 1.4's revision: FAIL_LOW by metal masks
===============================================

The revision adds ``FAIL_LOW`` (bit 20 of ``PORT_CFG`` N) and the new ``ID`` to the base of ``runs/spare_base.rst``
with the masks below Via4 alone. Its function is ``metal/rtl.patch`` over the 1.1 RTL, and sign-off proves the
revised layout equal to that RTL, synthesized as for 1.1 (``make metal-synth``).

The patch logic (M1)
--------------------

The RTL change is small, but a resynthesis of the whole patched RTL restructures the read mux. That was tried
first: the patched RTL synthesized onto the islands' seven kinds (``SYNTH_ONLY_CELLS``, 40,833 cells) and the
1.1 ECO's cone copy (``make metal-cones``) against the 1.3 netlist gave 7 changed and 4 added registers and 166
cone cells, most of them a copy of the ID bits' read mux, more than the islands near the register file hold.

So the changed logic is written as the patch that it is, ``metal/patch_logic.sv``: its inputs are nets of the base
and its outputs take the place of named pins (``metal/patch_ports.tcl``). For each port, an XOR between the
synchronizer's output and ``FAIL_LOW`` feeds the sticky ``FAIL`` logic in place of the synchronizer, and a
multiplexer loads ``FAIL_LOW`` from write data bit 20 while the ``PORT_CFG`` N write's gate is enabled. The read
data bits 0, 1 and 20 of the bridge's response register take the new ``ID`` bits and the read-back of
``FAIL_LOW``. ``make metal-patch-synth`` synthesizes it for area on the islands' kinds alone, and
``flow/metal_patch.py`` counts the result by kind.

The first patch decoded the register space itself from 16 address bits and the bridge's state: 38 cells, 18
tapped nets. The base already has those decodes. ``flow/find_nets.py`` finds them by function and proves each over
all 2^18 combinations of the address and state registers (``make check-metal-nets``; ``check-metal-nets-bad``
names the inverted idle net and must fail):

.. code-block:: text

    Nets: PASS id_read_n is _17648_, proved
    Nets: PASS idle is _03837_, proved
    Nets: PASS register_space is _03832_, proved

With them the patch is 20 cells: 4 ``xor2_1``, 7 ``mux2_1``, 4 ``nand2_1``, 2 ``nor2_1`` and 3 ``inv_2``.

Mapping onto spares
-------------------

``flow/metal_eco.tcl`` runs on the base's final database. Before it changes anything it counts the free spares of
each kind within 400 um of the patch's pins against the patch (all kinds had at least twice the need), and stops
if any kind falls short. Each ``FAIL_LOW`` bit takes the free clocked spare flop nearest its synchronizer; these
flops run on the always-on tree, so a write is never lost behind a closed gate, and a spare multiplexer is the load
enable. The patch cells then go to the nearest free spare of their kind, pulled by the base pins of their nets. The
pins that an output takes over pull four times as hard, so a load enable's multiplexer stays by its flop. A spare
with a pin under another net's wire on Metal1 or Metal2 counts as 100 um further away, since that wire stays where
it is (436 of 913 spares on the first base, 445 on the trimmed base).

.. code-block:: text

    FAIL_LOW 0: spare_read_sdfrbpq_1_0, 132 um from the synchronizer
    FAIL_LOW 1: spare_read_sdfrbpq_1_1, 74 um from the synchronizer
    FAIL_LOW 2: spare_port2_sdfrbpq_1_0, 40 um from the synchronizer
    FAIL_LOW 3: spare_port3_sdfrbpq_1_1, 8 um from the synchronizer
    Spares in reach: within 400 um of the patch's pins, centred at 1490 1343 um (1489 1343 um on the trimmed base)
      sg13g2_xor2_1      needed   4, free in reach  16
      sg13g2_mux2_1      needed   7, free in reach  16
      sg13g2_nand2_1     needed   4, free in reach  20
      sg13g2_nor2_1      needed   2, free in reach  20
      sg13g2_inv_2       needed   3, free in reach  18
    Metal ECO: 20 patch cells on spares, 60 nets changed

On the trimmed base (``runs/clock_trim.rst``) the same stage, unchanged, took the same four flops and the same
counts of spares in reach, changed 60 nets and routed them in one pass.

The 20 cells sit on nine islands: ``read``, ``port1`` and ``05_03`` to ``06_04`` round the register file.

Routing
-------

Only the 60 changed nets are routed (the patch's nets, the tapped and rewired nets of the base and the tie nets that
lost a spare input), on Metal1 to Metal4, with every other signal and clock wire held as a special wire. A held net
that the router's violations name would be routed too, but only if it has no Via4 or Metal5 shapes. On the final base
the first pass left no violation. No cell was added, removed, moved or resized, and the fill cells stay.

The rewired pins, listed from the two final netlists, are exactly the seven that the patch names: input B1 of the
four ``a21o_1`` cells that set the sticky ``FAIL`` bits, now on the XORs, and D of ``response_q`` bits 0, 1 and 20.

One fault of the first complete revision was found by the scan shift simulation, not by sign-off. Port 1's
synchronizer output reached the scan chain through a hold delay cell, and the ECO took that cell's input over as a
functional load, so shift data passed the XOR (``SCAN FAIL with 38 errors`` on chain 1). Sign-off's equivalence
compares with ``scan_en`` at 0 and could not see it. Delay cells now count as copies of their input net, like
buffers, and the scan shift passes on all four chains.

Results
-------

The figures of the table are from sign-off on the development build of commit 1b8ebf6 (the revision stage and base
as released).
