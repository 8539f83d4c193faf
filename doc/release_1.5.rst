Release 1.5: sequencer and sync mends
=====================================

Release 1.5 mends four faults of the sequencer and the sync logic in both parts. ``vpg_chip_r15`` is the 117.5 MHz
part with the 1.4 revision's function (``FAIL_LOW``, ``ID`` ``0x56504702``), and ``vpg_chip_r15_125`` is the 125 MHz
grade with the 1.2 function (``ID`` ``0x56504701``). Both are new layouts from RTL: the mend touches the sequencer,
the prefetch buffer, the output stage and the sync release in every port, some 600 registers and 7,600 cells,
which no metal-only change on the 1.4 base's 913 spares could carry. The package, pinout, pad ring, die, macro
places, chains and root gates are those of the releases they mend. Both keep their ``ID``, since the mend adds no
register and no feature.

What changed
------------

The RTL (``r15/rtl.patch`` on both parts, ``r15/125/rtl.patch`` on the 125 MHz part alone,
``runs/sequencer_mend.rst``):

* A ``LOOP`` completes in one cycle, instruction reads pause only at ``END``, and once a loop's end is known the
  fetch turns back to the body's second instruction while passes remain. Programs with loops four deep keep one
  vector every P cycles at P = 2.
* The lead rule also waits until the sequencer is no longer behind, so a port started or released in front of
  ``LOOP`` lines does not run dry after its fifth vector.
* A ``SYNC`` that names only its own port writes no entry and costs no time. A port takes in up to four ``SYNC``
  markers of a row at once. Groups of ports whose rows are at most two long keep a release that costs no time;
  the others are released by a search over the four markers of each port, one to three cycles after the last
  arrival, with every freed port starting on one edge.
* A port's arrival flag clears on the edge on which its stop registers, so a sync no longer releases its partners
  against a port that stopped one edge before.
* ``UNDERRUN`` sets only when a vector loads late, not while a port waits at a sync or runs late into ``END``.
* On the 125 MHz part, the search's marker meetings load only after an edge on which a port's root gate was open,
  so they stand still with the ports and keep idle power within its target.

The bench (``r15/bench.patch``, ``r15/125/bench.patch``) adds the runs ``rate``, ``sync_chain``, ``sync_stop``,
``underrun`` and ``sync_row``, which fail on the unmended RTL of both parts and pass on the mended one. Sign-off
takes them behind the ``loops``, ``sync`` and ``faults`` runs, since it allows twelve runs.

The layouts: the 117.5 MHz part uses the 1.4 base's settings (``r15/settings.tcl``), spare islands, decap fill and
clock skew trim included. Its tree stage sizes up leaf buffers whose registers see slow edges on the estimate, since
one buf_1 leaf of bank 3 otherwise routed at 154 ps at typical against sign-off's 150 ps. A route ECO on the
last repair pass sizes the ``spi_miso`` pad buffers and buffers the scan enable at port 0's root gate. The 125 MHz
part uses the grade's settings unchanged (``grade125/settings.tcl``). Both take a fill tile with 0.8 um between its
poly and Activ bars, for GatPoly density over the kit's 15% (``runs/r15_layouts.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF OPEN, 29 passed, on the build of e70ebd5 and on its copy at 76e2ada
     - SIGNOFF OPEN, 29 passed, on the build of 0a91ef7 with its record at 51d1962
   * - setup, every mode and corner
     - +0.168 ns (``func``; ``shift`` +0.708 ns)
     - +0.116 ns (``func``; ``shift`` +0.396 ns)
   * - hold, every mode and corner
     - +0.107 ns
     - +0.062 ns
   * - power at parallel BIST, drop
     - 71.1 mW, 0.42%
     - 86.5 mW, 0.52%
   * - drop at 1.25 times parallel BIST
     - 0.63% on VDD, 0.49% on VSS
     - 0.75% on VDD, 0.63% on VSS
   * - clock insertion and skew (slow, every mode)
     - 2.723 ns, 0.448 ns
     - 2.389 ns, 0.555 ns
   * - clock slew at typical (limit 150 ps)
     - 141.1 ps
     - 59.3 ps
   * - vector window, smaller side at slow and fast (flow)
     - +0.764 and +1.043 ns
     - +0.207 and +0.517 ns
   * - idle, one port, gating
     - 17.8% (target 15%, missed), 34.5%, 93.5%
     - 9.6%, 34.1%, 97.1%
   * - coverage, mutants
     - 100% and 99.20%, 86.7% and 80%
     - 100% and 98.69%, 86.7% and 80%
   * - own checks
     - 13 passed at 76e2ada; failed: the power check (idle 17.8%), and ``r15-bench-unmended``, whose sources
       did not build there (mended in 1d96c2a, where CI ran it); the checks behind the power check passed run alone
     - 17 passed at 0a91ef7; 16 at 51d1962, ``r15-bench-unmended`` failing as on the
       117.5 MHz part

Limits and open items
---------------------

* The 117.5 MHz part misses the idle power target: the search's marker meetings clock on every edge. The 125 MHz
  part gates them (``r15/125/rtl.patch``); on the 117.5 MHz part the gating made the clock tree 0.4 to 0.5 ns
  later in two layouts, past the strobe bound and then past the 3.5 ns insertion limit in ``shift``.
* A row of five or more ``SYNC`` lines that name other ports is taken in four at a time, and the ports that start
  with the first four do not wait for the fifth; the specification states the rule for programs (interface
  specification, Syncs).
* Releases that the search handles cost one to three cycles (release figure 2 to 4).
* ``routing:top_layer`` stays a fault of the check, as in every release.
* Firmware cannot tell release 1.5 from the part it mends by ``ID``.

Building
--------

``make signoff-r15`` and ``make signoff-r15-125`` lay out each part, run sign-off with ``signoff/vpg_chip_r15.toml``
or ``signoff/vpg_chip_r15_125.toml`` and the project's own checks. ``make handoff-r15`` and ``make handoff-r15-125``
write the views.
