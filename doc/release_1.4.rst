Release 1.4: spare cells, decap fill and a metal-only revision
==============================================================

Release 1.4 is two chips of the 117.5 MHz part, from commit 628f71e. The base, ``vpg_chip_spare``, is the 1.1 RTL laid out with the 1.3
settings, with spare cell islands and decap cells in the free sites, so that a fix after tapeout needs only new
metal masks. The revision, ``vpg_chip_metal``, is such a fix: it adds ``FAIL_LOW`` (an active-low fail flag for each
port) and the new ``ID`` ``0x56504702`` using the base's spares, and changes only the masks of Metal1 to Metal4 and
Via1 to Via3. The package, pinout, pad ring, die, macros and their places, chains and root gates are those of 1.3.

What changed
------------

The base (``spare/settings.tcl``, ``runs/spare_base.rst``):

* 74 spare islands: 69 on a 200 um grid and five larger ones beside the fail synchronizers and the register file,
  913 spares and 301 tie cells in all (2.1% of the other cells). Every spare input is tied through the island's own
  tie cells and every output is open. The ten flops of the five larger islands run on the always-on clock with the
  register file's reset and sit on the chains; the grid flops have their clock tied and cost no clock power.
* Routing room: four fifths of the Metal2 to Metal4 tracks over and round each island are kept free in global
  routing, each spare has two free sites after it, and the nets that the revision taps are routed below Via4.
* Decap fill: ``decap_8``, then ``decap_4``, then plain fill, 70% of the free sites under decap. Sign-off's DRC
  found no conflict, so the old comment that decap breaks Metal1 spacing is gone.
* Timing: a bank macro whose clock branch finds only full nets between its own and one too early takes the early
  net through buffers, and shift hold keeps 0.15 ns in hand at global route.

The revision (``metal/``, ``runs/metal_revision.rst``):

* ``FAIL_LOW`` is bit 20 of ``PORT_CFG`` N, read and write, reset 0. It inverts the synchronized fail flag ahead of
  the sticky ``FAIL`` bit and the fail stop. ``doc/interface.rst`` gives the function and the host rule for a
  ``FAIL_LOW`` write while a named port runs.
* The patch logic is 20 cells on the islands' kinds, mapped onto the nearest free spares. The four ``FAIL_LOW``
  registers are clocked spare flops with spare multiplexers as load enable. Only the 60 changed nets are routed, on
  Metal1 to Metal4, with every other wire held.
* The revision's bench (``metal/bench.patch``) adds ``+test=fail_low`` at every port and closes the two weaknesses
  of the 1.1 bench: a second ``BIST_START`` that does not clear ``BIST_RESULT``, and fail stops one edge early or
  late, each shown failing on a bad design.

Mask change list
----------------

``make check-mask-changes`` compares the base's and the revision's GDS layer by layer:

.. code-block:: text

    Changed Metal1.drawing 8/0: 276 shapes (129 only in the base, 147 only in the revision)
    Changed Metal2.drawing 10/0: 888 shapes (340 only in the base, 548 only in the revision)
    Changed Metal2.filler 10/22: 796 shapes (395 only in the base, 401 only in the revision)
    Changed Via1.drawing 19/0: 126 shapes (49 only in the base, 77 only in the revision)
    Changed Via2.drawing 29/0: 359 shapes (116 only in the base, 243 only in the revision)
    Changed Metal3.drawing 30/0: 1386 shapes (316 only in the base, 1070 only in the revision)
    Changed Metal3.filler 30/22: 621 shapes (272 only in the base, 349 only in the revision)
    Changed Via3.drawing 49/0: 366 shapes (47 only in the base, 319 only in the revision)
    Changed Metal4.drawing 50/0: 645 shapes (83 only in the base, 562 only in the revision)
    Changed Metal4.filler 50/22: 2706 shapes (1534 only in the base, 1172 only in the revision)
    Mask changes: PASS, 10 layers changed, all of them allowed

Seven masks change: Metal1 to Metal4 and Via1 to Via3. The metal fill of Metal2 to Metal4 is drawn anew round the
new wires; the fill of Metal5 and the top metals, the cells, the contacts and every base layer are the base's. A
copy of the base with one cell moved by a site fails the compare (``make check-mask-changes-bad``).

Results
-------

From clean checkouts (``runs/signoff_spare.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base
     - revision
   * - sign-off
     - SIGNOFF PASS
     - OPEN, 29 passed, ``routing:top_layer`` open
     - OPEN, 30 passed, ``routing:top_layer`` open
   * - setup and hold, every mode and corner
     - +0.173 and +0.039 ns (1.1's)
     - +0.375 and +0.087 ns
     - +0.368 and +0.087 ns
   * - power at parallel BIST
     - 73.4 mW (1.1's)
     - 67.7 mW
     - 67.7 mW
   * - standard cells at full load against 1.3
     - 103%
     - 102.2%
     -
   * - clock skew and insertion, slow
     - 1.3's 0.479 and 2.406 ns
     - 0.586 and 2.422 ns (open)
     - the same
   * - port pin registers, window's smaller side, strobe bound
     - 0.2 ns; recorded per port
     - 0.142 ns; +0.778 ns (port 0, slow); +1.006 ns (port 3)
     - the same
   * - flow slack against sign-off, 200 worst setup and hold endpoints
     - 50 ps
     - 200 and 200 within
     - 200 and 200 within
   * - cells added, removed, resized, moved; nets rerouted
     - 0; the estimate's bound of 130
     -
     - 0, 0, 0, 0; 60
   * - the project's own checks
     - all pass
     - 12 of 12
     - 15 of 15

What is open: the ``routing:top_layer`` tool row on both chips (the 80 bond-pad ports, as in every release;
``make check-wiring`` stands in), the clock skew and insertion against 1.3's figures, and the three tree buffers
that the macro steps leave without loads (``runs/spare_base.rst``).

Views
-----

``make handoff-spare`` writes the base's GDS, LEF, netlist, Liberty and SPEF at three corners, the constraints
and the power reports into ``build/spare/handoff/``. ``make handoff-metal`` writes the same for the revision into
``build/metal/handoff/``, with the mask change list.
