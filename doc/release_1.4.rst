Release 1.4: spare cells, decap fill and a metal-only revision
==============================================================

Release 1.4 is two chips of the 117.5 MHz part, from commit 4ec8ec7. The base, ``vpg_chip_spare``, is the 1.1 RTL laid out with the 1.3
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
* Decap fill: ``decap_8``, then ``decap_4``, then plain fill, 73% of the free sites under decap. Sign-off's DRC
  found no conflict, so the old comment that decap breaks Metal1 spacing is gone.
* Timing: a bank macro whose clock branch finds only full nets between its own and one too early takes the early
  net through buffers, leading the latest register by at most 0.35 ns on the estimate, and shift hold keeps
  0.15 ns in hand at global route.
* Clock skew trim (``flow/clock_trim.tcl``, ``runs/clock_trim.rst``): after detailed routing, on extracted wires,
  early parts of the ``clk`` tree get a delay cell behind their driver until every sink lies within 0.42 ns of the
  latest, and a delay cell on the test multiplexer's ``clk`` input moves the SPI registers in ``shift`` alone. The
  placement estimates that the tree is built on put single branches up to 0.25 ns off their routed arrivals, which
  left the first base at 0.586 ns of skew. Eight cells bring the base to 0.402 ns, with insertion 2.371 ns.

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

    Changed Metal1.drawing 8/0: 243 shapes (121 only in the base, 122 only in the revision)
    Changed Metal2.drawing 10/0: 958 shapes (372 only in the base, 586 only in the revision)
    Changed Metal2.filler 10/22: 636 shapes (303 only in the base, 333 only in the revision)
    Changed Via1.drawing 19/0: 114 shapes (45 only in the base, 69 only in the revision)
    Changed Via2.drawing 29/0: 403 shapes (132 only in the base, 271 only in the revision)
    Changed Metal3.drawing 30/0: 1446 shapes (383 only in the base, 1063 only in the revision)
    Changed Metal3.filler 30/22: 532 shapes (291 only in the base, 241 only in the revision)
    Changed Via3.drawing 49/0: 341 shapes (44 only in the base, 297 only in the revision)
    Changed Metal4.drawing 50/0: 620 shapes (83 only in the base, 537 only in the revision)
    Changed Metal4.filler 50/22: 2931 shapes (1679 only in the base, 1252 only in the revision)
    Mask changes: PASS, 10 layers changed, all of them allowed

Seven masks change: Metal1 to Metal4 and Via1 to Via3. The metal fill of Metal2 to Metal4 is drawn anew round the
new wires; the fill of Metal5 and the top metals, the cells, the contacts and every base layer are the base's. A
copy of the base with one cell moved by a site fails the compare (``make check-mask-changes-bad``).

Results
-------

From clean checkouts of 4ec8ec7 (``runs/signoff_spare.rst``), with the first base of 628f71e beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base
     - revision
     - first base (628f71e)
   * - sign-off
     - SIGNOFF PASS
     - OPEN, 29 passed, ``routing:top_layer`` open
     - OPEN, 30 passed, ``routing:top_layer`` open
     - OPEN, the same row
   * - setup and hold, every mode and corner
     - +0.173 and +0.039 ns (1.1's)
     - +0.333 and +0.072 ns
     - +0.333 and +0.072 ns
     - +0.375 and +0.087 ns
   * - power at parallel BIST
     - 73.4 mW (1.1's)
     - 67.8 mW
     - 67.8 mW
     - 67.7 mW
   * - standard cells at full load against 1.3
     - 103%
     - 102.4%
     -
     - 102.2%
   * - clock skew and insertion, slow, every mode
     - 1.3's 0.479 (shift 0.575) and 2.406 ns
     - 0.402 and 2.371 ns
     - 0.404 and 2.371 ns
     - 0.586 and 2.422 ns
   * - port pin registers, window's smaller side, strobe bound
     - 0.2 ns; recorded per port
     - 0.145 ns; +0.785 ns (ports 0 and 3, slow); +0.827 ns (port 3)
     - the same
     - 0.142 ns; +0.778 ns; +1.006 ns
   * - flow slack against sign-off, 200 worst setup and hold endpoints
     - 50 ps
     - 200 and 200 within
     - 200 and 200 within
     - 200 and 200 within
   * - cells added, removed, resized, moved; nets rerouted
     - 0; the estimate's bound of 130
     -
     - 0, 0, 0, 0; 60
     - 0, 0, 0, 0; 60
   * - the project's own checks
     - all pass
     - 12 of 12
     - 15 of 15
     - 12 of 12 and 15 of 15

Window and strobe bound per port, slow corner, flow (``make spare-port-window``; the revision's are the same):

.. list-table::
   :header-rows: 1

   * - port
     - setup side
     - hold side
     - window's smaller side
     - strobe bound
   * - 0
     - +0.785 ns
     - +0.918 ns
     - +0.785 ns
     - +0.974 ns
   * - 1
     - +0.916 ns
     - +0.861 ns
     - +0.861 ns
     - +0.930 ns
   * - 2
     - +0.862 ns
     - +0.860 ns
     - +0.860 ns
     - +0.942 ns
   * - 3
     - +0.981 ns
     - +0.785 ns
     - +0.785 ns
     - +0.827 ns

Against the first base, each port's pin registers take the clock 0.13 to 0.27 ns later (the trim's cell behind
each port's gate, and the tree step's margin), so the strobe bound falls from +1.006 to +0.827 ns; the window,
taken between data and strobe of one branch, stays.

What is open: the ``routing:top_layer`` tool row on both chips (the 80 bond-pad ports, as in every release;
``make check-wiring`` stands in). Weaknesses: the trim's estimate of the SPI registers' shift arrivals reads about
0.06 ns late, so they end level with the earliest ``func`` sink; sign-off's shift setup at the ``spi_miso`` output
fell from +0.939 ns (1.3) to +0.468 ns; bank 3's macro lags its capture registers by up to 0.09 ns (read slack
+0.339 ns); 445 spares have a pin under another wire (``runs/spare_base.rst``, ``runs/clock_trim.rst``).

Views
-----

``make handoff-spare`` writes the base's GDS, LEF, netlist, Liberty and SPEF at three corners, the constraints
and the power reports into ``build/spare/handoff/``. ``make handoff-metal`` writes the same for the revision into
``build/metal/handoff/``, with the mask change list.
