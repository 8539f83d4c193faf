Release 1.5: sequencer and sync mends
=====================================

Release 1.5 mends four faults of the sequencer and the sync logic in both parts. ``vpg_chip_r15`` is the 117.5 MHz
part with the 1.4 revision's function (``FAIL_LOW``, ``ID`` ``0x56504702``), and ``vpg_chip_r15_125`` is the 125 MHz
grade with the 1.2 function (``ID`` ``0x56504701``). Both are new layouts from RTL: the mend touches the sequencer,
the prefetch buffer, the output stage and the sync release in every port, some 200 registers and 3,000 cells,
which no metal-only change on the 1.4 base's 913 spares could carry. The package, pinout, pad ring, die, macro
places, chains and root gates are those of the releases they mend. Both keep their ``ID``, since the mend adds no
register and no feature.

What changed
------------

The RTL (``r15/rtl.patch``, ``runs/sequencer_mend.rst``):

* A ``LOOP`` completes in one cycle, instruction reads pause only at ``END``, and once a loop's end is known the
  fetch turns back to the body's second instruction while passes remain. Programs with loops four deep keep one
  vector every P cycles at P = 2.
* The lead rule also waits until the sequencer is no longer behind, so a port started or released in front of
  ``LOOP`` lines does not run dry after its fifth vector.
* A ``SYNC`` that names only its own port writes no entry and costs no time. A port arrives at two ``SYNC``
  markers at once and passes both in one release where the second's ports wait too.
* A port's arrival flag clears on the edge on which its stop registers, so a sync no longer releases its partners
  against a port that stopped one edge before.
* ``UNDERRUN`` sets only when a vector loads late, not while a port waits at a sync or runs late into ``END``.

The bench (``r15/bench.patch``, ``r15/125/bench.patch``) adds the runs ``rate``, ``sync_chain``, ``sync_stop`` and
``underrun``, which fail on the unmended RTL of both parts and pass on the mended one. Sign-off takes them behind
the ``loops``, ``sync`` and ``faults`` runs, since it allows twelve runs. ``sync_row`` keeps the known fault below.

The layouts: the 117.5 MHz part uses the 1.4 base's settings (``r15/settings.tcl``), spare islands, decap fill and
clock skew trim included. Its tree stage sizes up leaf buffers whose registers see slow edges on the estimate, since
one buf_1 leaf of bank 3 otherwise routed at 154 ps at typical against sign-off's 150 ps. The 125 MHz part uses the
grade's settings unchanged (``grade125/settings.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off (clean checkout)
     - SIGNOFF OPEN, 29 passed, on commit 829736d
     - SIGNOFF OPEN, 29 passed, on commit b2246b6
   * - setup, every mode and corner
     - +0.143 ns
     - +0.135 ns (``spi_miso`` in ``shift``; ``func`` +0.231 ns)
   * - hold, every mode and corner
     - +0.072 ns
     - +0.026 ns
   * - power at parallel BIST, drop
     - 68.4 mW, 0.55%
     - 83.1 mW, 0.50%
   * - drop at 1.25 times parallel BIST
     - 0.800% on VDD, 0.483% on VSS
     - 0.724% on VDD, 0.572% on VSS
   * - clock skew, insertion, pin registers (slow)
     - 0.398 ns, 2.505 ns, 0.183 ns
     - 0.530 ns, 2.455 ns, 0.131 ns
   * - clock slew at typical (limit 150 ps)
     - 146.8 ps
     - 58.1 ps
   * - vector window, smaller side at slow and fast (flow)
     - +0.290 and +0.956 ns
     - +0.193 and +0.528 ns
   * - idle, one port, gating
     - 8.1%, 28.6%, 96.2% (10,268 of 10,676, the 148 spare flops ungated)
     - 6.9%, 28.1%, 97.5%
   * - coverage, mutants
     - 100% and 99.17%, 90% and 85%
     - 100% and 99.18%, 90% and 85%
   * - own checks
     - 15 passed, ``r15-bench-open`` failed
     - 17 passed, ``r15-bench-open`` failed
   * - release run
     - SIGNOFF FAIL on ``routing:top_layer`` alone, 29 passed, at 829736d
     - SIGNOFF FAIL on ``routing:top_layer`` alone

Known fault and open items
--------------------------

* A port with three ``SYNC`` lines in a row that name other ports starts two edges after its partners at the
  earlier syncs, and a second ``SYNC`` behind a first that can pass only after another port passes its own first
  costs one edge. The design looks one marker ahead. ``make r15-bench-open`` fails on both parts with skews of 2
  and 1 cycles, and the specification states the rule for programs (interface specification, Syncs).
* ``routing:top_layer`` stays a fault of the check, as in every release.
* Firmware cannot tell release 1.5 from the part it mends by ``ID``.

Building
--------

``make signoff-r15`` and ``make signoff-r15-125`` lay out each part, run sign-off with ``signoff/vpg_chip_r15.toml``
or ``signoff/vpg_chip_r15_125.toml`` and the project's own checks. ``make handoff-r15`` and ``make handoff-r15-125``
write the views.
