Design review
=============

The plan's review findings R1 to R13 and the later cases S1 to S4 are listed below, and the findings E1 to E5 of
the review of release 1.1 follow in a table of their own. Each row gives the failing
case, how serious it is, what changed, the test or run that covers it, and its result. Bench runs are named by
their plusargs (``+test=sync``), and flow steps by their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Port 2 waits at ``SYNC 1100``, port 3 still plays, port 0 reaches ``SYNC 0101``. An AND of the named
       arrival flags releases port 0 alone, and port 2 then waits for good.
     - serious
     - A port is released only when every named port has arrived with an equal mask, and only those flags
       clear. A mask without its own bit, a named port that is stopped, or a cycle of ports waiting on differing
       masks sets ``SYNC_ERR`` and stops the ports involved.
     - ``+test=sync``: disagreeing masks, a mask without its own bit and a named stopped port, checking
       ``SYNC_ERR`` and that no port is released
     - passes in sign-off's bench run at commit 233631a
   * - R2
     - All four ports start with ``SYNC 1111`` and vectors in bank 0. The markers reach the FIFO heads before
       the first words land, so the release comes early and the ports underrun on different edges.
     - serious
     - The lead rule: a port starts, and counts as arrived, only when the written words behind its current
       point hold at least five vectors or end at a marker.
     - ``+test=sync``: ports started at different times into ``SYNC 1111`` on one bank, with release, skew and
       ``UNDERRUN`` checked
     - passes; release 1 cycle, skew 0, no underrun (sign-off bench, 233631a)
   * - R3
     - The host raises ``spi_cs_n`` 20 ns after the last edge of a write, before the core has taken the held
       data, and the clear of the toggle adds a phantom command.
     - serious
     - ``spi_cs_n`` high clears only the shift register and bit counter. The toggle and the held command are
       cleared only by the SPI domain's reset.
     - ``+test=spi``: ``spi_cs_n`` raised at the earliest legal time after every write and read, each command
       landing exactly once
     - passes (sign-off bench, 233631a)
   * - R4
     - ``rst_n`` rises during bit 7 of a frame. The SPI registers leave reset at an arbitrary time against
       ``spi_sclk`` and a wrong command completes.
     - serious
     - The SPI domain's reset is asserted with the core reset and released only while ``spi_cs_n`` is high, so
       a frame that began in reset is ignored to its end.
     - ``+test=resets``: ``rst_n`` released in every ``spi_sclk`` cycle of a frame; the crossing check's reset
       entry
     - the bench run passes; sign-off takes the SPI reset entry on its reason alone, and the core reset entry passes with the bypass kept as one kit cell (233631a)
   * - R5
     - Inferred clock gates without a test input hold FIFO entries during shift, because their enables come
       from flops that are themselves shifting. The chain breaks.
     - serious
     - Every clock gate, instantiated or inferred, is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
     - scan shift simulation of all four chains on the final netlist; the floorplan and scan check lists every
       gate's test enable
     - the shift simulation passes through all four chains of the routed netlist (233631a); every gate's test enable is listed by the layout flow
   * - R6
     - A 90 um bank channel with two 40 um halos leaves 10 um of rows, against about 5,100 um of row that the
       channel's 304 registers need, and a 120 um centre gap has about 500 tracks for 450 wires and the trunk.
     - serious
     - Channels of about 130 um, a 200 um centre gap with the margins outside the columns used too, and BIST
       data expanded beside each macro.
     - first placement and global route: channel registers within about 100 um of the pins, no overflow in the
       channels and the gap, read-path slack
     - at 200 um the gap overflowed by 6,425 tracks, so it became 260 um (1,232); hold cells sit 40 to 86 um from the pins
   * - R7
     - The power run would default to the four-port workload (about 25 mW), so a grid that meets 1.6% there
       reads about 5.8% at parallel BIST (about 90 mW).
     - serious
     - The locked limits fix the power run to mode ``mbist`` and ``+test=mbist`` between its ``bist_start_ns``
       and ``bist_end_ns`` figures.
     - the sign-off's power and drop checks; the project's static drop run at four-port full load
     - sign-off: 0.43% on VDD at parallel BIST; own run: full load 0.179% against BIST 0.501% on VDD, and 0.627% at 1.25 times BIST (233631a)
   * - R8
     - The macros' Liberty times ``A_DOUT`` from ``A_CLK`` only. With ``A_BIST_CLK`` on another branch, BIST
       reads are timed from a stopped clock up to 0.6 ns away.
     - serious
     - ``A_CLK`` and ``A_BIST_CLK`` of each macro share one gated net, and BIST opens the bank-group and port
       gates.
     - the floorplan and scan check (both pins on one net); mbist timing at both corners; BIST on the final
       netlist
     - no macro with the two pins apart; mbist timing met at both corners; BIST passes on the final netlist (sign-off, 233631a)
   * - R9
     - A scan-out mux before each ``portN_data[0]`` pad adds about 0.3 ns to one bit of a 1.71 ns window.
     - minor
     - Each chain ends on the ``portN_data[0]`` output register itself, and each port's data and strobe
       registers share one clock branch.
     - func timing of every data bit against its strobe at both corners; the scan check of chain ends
     - data against strobe met in func and mbist at both corners (sign-off, 233631a); each chain ends on its data[0] register
   * - R10
     - A waiting port's clock could stop with a reserved FIFO entry still nine cycles from being written.
     - minor
     - A port's clock stops only when no word is in flight to it, its strobe register is low and its sequencer
       can do nothing more.
     - ``+test=sync`` with gated waiting ports, and the lead-rule cases
     - passes with waiting ports gated (sign-off bench, 233631a)
   * - R11
     - The estimate is about 19,000 cells at eight FIFO words and 22,000 at twelve, against 31,000 in the
       requirements.
     - minor
     - No padding. The first synthesis counts the cells and sets ``FIFO_DEPTH`` within 6 to 12; the
       specification's planned size follows the count.
     - the first synthesis run record
     - depth 12, 27,562 cells after synthesis and 28,034 at 233631a; the plan follows the count
   * - R12
     - The read-path budget left out the capture register's setup time.
     - minor
     - The plan states 1.1 ns for wire, skew and clock derate.
     - read-path slack at placement and at sign-off
     - worst setup slack +0.142 ns at the slow corner in sign-off (233631a)
   * - R13
     - The pad-limited die of 2.28 mm leaves 1.92 mm inside the pads, which needs 54% or more utilization.
     - minor
     - Utilization sets the die (about 2.5 mm), I/O fillers space the pads, and the plan says so.
     - the floorplan script's utilization figure
     - 51.4% at the floorplan in the fixed outline, die 2,751.84 um (233631a)
   * - S1
     - Ports 0 and 1 run ``SYNC 0011``, vectors and ``SYNC 0111``. Port 2 runs only ``SYNC 0111`` and
       arrives first. A rule that flags any differing mask stops this legal program, depending on arrival
       order.
     - serious
     - A port that meets a differing mask keeps waiting. An error is raised only for a cycle of waiting ports
       that can never be released.
     - ``+test=sync``: the overlapping-sync program with port 2 arriving first
     - passes, no SYNC_ERR (sign-off bench, 233631a)
   * - S2
     - A port at P = 256 reaches ``SYNC`` while the others already wait. An arrival rule without the strobe
       counter releases it about 12 cycles into its last vector, so that vector loses its rising strobe, or
       its clock stops with the strobe high.
     - serious
     - A port arrives only in the last cycle of its last pre-sync period, and its clock stops only with its
       strobe register low.
     - ``+test=sync``: a P = 256 port syncing with P = 2 ports, checking one rising strobe per vector
     - passes, one rising strobe per vector (sign-off bench, 233631a)
   * - S3
     - ``SYNC``, ``VEC`` of 4, ``END``: the parked sequencer lets the port arrive while its only word is still
       in flight, so it underruns and strobes late.
     - serious
     - The lead rule counts only written words, in order up to the first one in flight, so a parked sequencer
       alone never satisfies it.
     - ``+test=sync``: the short program with the other ports already waiting
     - passes, no underrun, same edge (sign-off bench, 233631a)
   * - S4
     - At full rate every ``SYNC`` waits for the refill of the entry freed by the last pre-sync vector, about
       five cycles, so the rate through syncs is missed.
     - serious
     - The lead rule asks for five written vectors rather than every entry written, and the sequencer writes
       a marker and fetches on instead of parking at a ``SYNC``.
     - ``+test=workload``: ``vector_interval_cycles`` across back-to-back syncs at P = 2; from release 1.5,
       ``+test=sync_chain``, the random programs of ``+test=rate`` with up to three ``SYNC`` lines in a row and
       those of ``+test=sync_row`` with rows up to four long (row F2 of release 1.5), and from release 1.6 the rows
       of four to eight lines of ``+test=sync_row`` and, from release 1.7, ``+test=sync_search`` (row H1)
     - vector_interval_cycles 2 and sync_release_cycles 1 (sign-off bench, 233631a); the workload has no two
       ``SYNC`` lines in a row, and releases 1.0 to 1.4 lose two cycles at each (row F2)

Release 1.1
-----------

The review of the fail stop took the requirements and the plan's section on release 1.1, with the 1.0
specification and plan as context. Results are from the clean-checkout runs that ``runs/signoff_eco.rst``
records.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - Ports 0 and 1 test one DUT at P = 2 and port 0 reaches ``END`` first. Its last vector is strobed at L+2
       and it stops at L+4, while ``FAIL[0]`` sets at L+5 at the earliest. A term of ``FAIL`` and running is
       then 0, and port 1 drives the failed DUT to the end of its program. The same holds after ``STOP`` or
       ``SYNC_ERR``.
     - serious
     - The stop of port N looks at the ``FAIL`` bits of the ports in its mask whether or not they run, and the
       host clears them before a restart.
     - ``+test=fail_stop``: a fail on the last vector of a port that has ended, on a port stopped by ``STOP``
       and on one stopped by ``SYNC_ERR``, with the partner's stop checked at the pins on F+2 and F+3
     - passes in sign-off's bench on the RTL and in its gate-level runs on the synthesized and the final netlists (release 1.1, 5ee5f9f)
   * - E2
     - Two DUTs on ports 0 and 1 and on ports 2 and 3. A single stop group either stops the passing DUT's
       ports on the other's fail or leaves a failed DUT driven.
     - serious
     - ``PORT_CFG`` bits 19:16 are a mask for each port, naming the ports whose ``FAIL`` stops it.
     - ``+test=fail_stop``: masks 0011 and 1100, a fail on each pair, the other pair playing its whole program
     - passes, the other pair plays its whole program (sign-off bench and gate-level runs, 5ee5f9f)
   * - E3
     - The always-on gates open on ``PORT_CFG`` writes, sync arrivals and the SPI bridge's held copies, and
       none opens in the cycle in which ``FAIL`` sets. A stage register behind the ``PORT_CFG`` 0 gate is not
       clocked during a run, so a fail at F stops nothing at F+3 and the stop comes at the host's next write.
     - serious
     - The mask registers stay on the ``PORT_CFG`` write gates, and the stage registers sit on the ungated
       leaves of the ``clk`` tree next to the stop registers, each leaf within 8 sinks.
     - ``+test=fail_stop``: four ports stopping on one edge at the fixed latency with no SPI traffic for about
       200 cycles before the fail and 100 after, and ports at P = 3, 17, 20 and 256, periods mixed under one
       mask, each held to its period's schedule at the pins up to F+2, quiet from F+3, and to the model's exact
       count of strobed vectors; the ECO stage's record of each new register's leaf; the clock check and the
       fanout check on the ECO database
     - passes; each mask register is on a leaf of its own port's ``PORT_CFG`` gates and each stage register on its stop register's leaf, largest clock fanout 8, clock check passing in every mode and corner; the cases at P = 3 to 256 pass on the RTL and both netlists (5ee5f9f)
   * - E4
     - Port 3 has setup +1.191 ns and hold +0.015 ns at the pins at the slow corner, so centering needs about
       0.59 ns between strobe and data. The strobe clock can move at most about 0.15 ns before the pin registers
       part by more than 0.2 ns, and a resized clock buffer changes the clock tree that ``[frozen]`` keeps.
     - serious
     - Delay cells and a strong buffer between each data register and its pad, the port 3 strobe register
       resized for the strobe bound, and the cells that ``[frozen]`` would see as changes listed as its
       exceptions with their reason.
     - each port's setup and hold at the pins at both corners before and after (``runs/eco_window.rst``); the
       ECO configuration's frozen check
     - smaller side of the window at the pins +0.015 to +0.648 ns at the slow corner and +0.859 to +1.053 ns at the fast one (sign-off); port 3's strobe bound -0.042 to +0.562 ns in the flow's timing; frozen passes with the 20 new sinks, 40 swept and 2 moved cells as its only exceptions (5ee5f9f)
   * - E5
     - About twenty new registers in the hub, all put on one chain, make it longer than the others, which the
       chain check fails. A port started one or two cycles around another port's fail stop could stop one edge
       late or without cause.
     - minor
     - Each new register joins the shortest chain, and the stop is a level, so a port started while a named
       ``FAIL`` is set stops three edges after its start, before its first vector.
     - the ECO's scan report and the scan shift simulation on the ECO database; ``+test=fail_stop``: ports
       started at 31 offsets around a fail stop, one whose mask names the failing port and one whose mask does
       not
     - chains of 2,580, 2,579, 2,579 and 2,579 registers, and scan shift passes through all four; the start sweep of ``+test=fail_stop`` passes (5ee5f9f)

Release 1.2
-----------

The review of the 125 MHz grade took the requirements and the plan's section on release 1.2. Results are from the
clean-checkout runs that ``runs/signoff_125.rst`` records, and from the run records named in each row.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - At 8.000 ns the bank reads leave about 0.6 ns for wire, skew and derate after the macro's 6.8 ns, and
       each macro's clock lags its registers, so the reads into ``capture_q`` and into BIST's compare registers
       miss (the first routed trial read -0.037 and -0.165 ns at the slow corner).
     - serious
     - The tree step moves each bank macro's clock buffer to the earliest net up its branch that keeps the macro
       within 0.45 ns of the latest register and no net over the fanout limit, and BIST compares the word a cycle
       later from the capture register, with the engine's tail one cycle longer.
     - each bank's macro clock against its registers with the read, compare and input slack before and after
       (``runs/grade125_trial.rst``); sign-off slack in every mode and corner; the clock check over every sink
       in every mode and corner; the bench's ``+test=mbist_125`` on the final netlist and the fault bench
     - on the routed chip of 7bfdeb7 each macro leads its earliest capture register by 0.04 to 0.24 ns (bank 1
       level with it), read slack into ``capture_q`` +0.262 ns and into the compare registers +4.884 ns at slow
       (flow); sign-off from a clean checkout: setup +0.208 ns and hold +0.074 ns in every mode and corner; the
       clock check passes with skew 0.418 ns over every sink, macros counted, and insertion 2.200 ns (``clk``, slow); BIST at 8.000 ns on the final netlist and the fault bench
       (5 of 5) pass (``runs/signoff_125.rst``)
   * - G2
     - The model and generator convert SPI frames with a fixed 8.51 ns, so at 8.000 ns the loops case's reads
       were expected to overrun the prefix port's margin and to meet 5 of the 40 loop phases.
     - serious
     - The generator and model take the core period (``grade125/model.patch``), count a frame's whole cycles as
       the bench plays them, write the grade's cases as ``tests/cases/*_125.hex`` and check 216 coverage claims
       at each period on every run. The 8.51 ns cases are unchanged.
     - ``make check-125-cases`` (both periods, every committed case) and ``make check-125-claims-bad`` (a wait of
       3 after each loops read must stop the generator); the bench at 8.000 ns in sign-off
       (``runs/grade125_cases.rst``)
     - every case equals the generator's at both periods; the bad input stops it with "the SPI reads meet 5 of
       the 40 cycles of port 1's loop pass"; all eleven bench runs pass at 8.000 ns in sign-off from a clean checkout
       of 7bfdeb7 (its parallel-BIST run ``+test=mbist`` reads a case file whose words equal ``mbist_125.hex``'s,
       which ``make check-125-workload`` checks). The review's "5 of 40" came
       from the model's rounding of a frame, and the bench itself met all 40 phases with the committed wait
   * - G3
     - A define in ``rtl/`` would move the context of the 1.1 patch, and shared flow changes could move the
       released layouts.
     - serious
     - The grade's changes are patches in ``grade125/`` applied after ``eco/`` to a copy, and its flow settings
       are off unless ``grade125/settings.tcl`` is given; ``rtl/`` and ``eco/`` are untouched.
     - digests of the 1.0 and 1.1 final DEF and GDS from a clean build before the first change, compared after
       the last (``make check-release-layouts``, ``runs/release_layouts.rst``); ``make signoff`` and ``make
       signoff-eco`` from a clean checkout
     - from a clean checkout of 7bfdeb7, release 1.2, the 1.0 and 1.1 final DEF and GDS equal the digests taken
       before the grade's first change, the moved cell changes the digest, and ``make signoff`` and ``make
       signoff-eco`` end in SIGNOFF OPEN on the routing row alone with 29 and 30 checks and all ten and eleven
       own checks passing, as recorded (``runs/release_layouts.rst``)

Release 1.3
-----------

The review of the power recovery took the requirements, the plan's section on release 1.3 and the released power,
clock and correlation records. Results are from the clean-checkout runs of the release commit 9310d4d that
``runs/signoff_lowpower.rst`` records, and from the power record ``runs/lowpower_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The register power read as an edge on every flop in every cycle, and enables on ``capture_q``,
       ``word_q`` and ``vector_q`` were to recover it. Those already load only on a valid word, so the target
       would rest on nothing.
     - serious
     - The clock tree is the main item. Each change's gain is estimated from the measured split before it is
       made, and the target is 85% of 1.1's full-load standard-cell power.
     - the split by unit, kind, gate and tree level of both chips in one run set (``make lowpower-compare``),
       with each trial's estimate against its result (``runs/lowpower_power.rst``)
     - full load 14.85 mW against 1.1's 21.34 mW (69.6%), the clock tree 4.89 against 11.13 mW and the
       registers 8.11 against 8.20 mW; gate merging was estimated at 3.8 mW and gave 5.05 mW
   * - P2
     - The power check reads the layout's slow SPEF, the flow's nominal extraction on 1.1 and sign-off's
       scaled by 1.12 on a chip built as 1.2 is, so 1.3 would carry about 9.5% more wire load for the same
       wires, and its reports would not be typical.
     - serious
     - Both routed chips are extracted once with sign-off's rules at the typical scale
       (``flow/extract_typical.tcl``), and that SPEF feeds the same scripts and bench runs for both, in
       folders of their own. The 1.3 chip's own power checks read the same run set.
     - ``make lowpower-compare`` and its bad input ``make lowpower-compare-bad``; the record names the
       extraction and commit of each figure
     - both chips extracted with sign-off's rules at the typical scale in one run set from a clean checkout of
       9310d4d; every target of the compare passes, and the bad input fails at 90%
   * - P3
     - Clock pins trimmed to 150 ps at typical exceed the slow corner's limit and add insertion and skew
       there.
     - serious
     - The tree is built and judged at the slow corner. Its slew aim of 0.2 ns at the registers lies far
       inside the 2.5 ns limit less the 50% slew margin, and skew, insertion and hold are confirmed at both
       corners. A trial at 0.3 ns failed the clock check and was dropped.
     - sign-off's clocks and electrical checks; ``make check-clock`` in every mode and corner
     - clocks, electrical and the clock check pass in every mode and corner: slew at the registers 133 ps at
       typical against sign-off's 150 ps, insertion 2.406 ns and skew 0.479 ns (``func``, slow), 0.575 ns in
       ``shift``; the 0.3 ns trial read 0.636 ns in ``shift`` and was dropped
   * - P4
     - Route repair loads the slow corner alone and its rounds extract at nominal capacitance, 12% light
       at slow, so with cells downsized on spare slack sign-off would read below the floors.
     - serious
     - Route repair extracts with the kit's rules scaled to its corner (exactly 1.12 times nominal
       capacitance at slow, 0.88 at fast) in three passes: setup and hold at slow, hold at fast, then slow
       again. Hold repair before routing keeps its 0.1 ns margin at both corners, and the tree step and route
       repair keep 0.25 ns of setup margin.
     - ``make lowpower-correlate`` (200 worst setup endpoints at slow and hold endpoints at fast in ``func``
       within 50 ps of sign-off); sign-off's slack in every mode and corner against +0.173 and +0.039 ns
     - 200 of 200 setup and hold endpoints within 50 ps (gaps -0.017 to +0.012 ns at slow, -0.006 to +0.006
       ns at fast); sign-off setup +0.296 ns and hold +0.049 ns in every mode and corner
   * - P5
     - A new enable that a mutant holds high gives back 1.1's behaviour, which the locked bench passes, so
       mutants could fall below their floor with no test allowed.
     - serious
     - Release 1.3 keeps the 1.1 RTL byte for byte and recovers power in the layout alone. The BIST
       expansion registers, which load whenever their bank group runs (0.37 mW at full load on 1.1), are
       recorded as a change for a later functional release.
     - sign-off's equivalence of the 1.3 netlist with the 1.1 RTL, and its mutants check on that RTL
     - equivalence passes; mutants 27 of 30 and 16 of 20, coverage 100% and 99.66%, as in 1.1
   * - P6
     - Downsizing and hold repair could move the vector window. The plan's baseline came from older
       layouts. Sign-off's ``clock_skew_ns`` takes the ``sclk`` rise and fall groups together. The release
       layouts record covered only 1.0 and 1.1.
     - minor
     - The pin registers, their pad drivers and the pin branch cells are kept out of power recovery, and each
       port's window is recorded on 1.1 and 1.3. 1.1 is measured again in the same run set. Skew is judged
       per clock edge group by the project's clock check. The 1.2 digests joined the record before the first
       change.
     - ``make lowpower-port-window`` and ``make eco-port-window``; ``make check-clock``; ``make
       check-release-layouts``
     - windows' smaller side at slow +0.789 to +0.825 ns on 1.3 against +0.652 to +0.765 ns on 1.1, strobe
       bound +0.906 to +1.020 ns against +0.244 to +0.562 ns; the 1.0, 1.1 and 1.2 digests are unchanged
       (``runs/release_layouts.rst``)

Release 1.4
-----------

The review of the metal-only revision took the requirements, the plan's section on release 1.4 and the project as
released at 1.3. Results are from the development builds that ``runs/spare_base.rst`` and
``runs/metal_revision.rst`` record.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - Synthesis of the patched RTL with the whole library gives read-mux gates that no island holds, and the
       nearest spare flop to port 2's synchronizer may sit on port 2's gated branch, whose gate is closed while
       the host writes ``FAIL_LOW``, so the write is lost.
     - serious
     - The patch logic (``metal/patch_logic.sv``) is synthesized on the islands' seven kinds alone and counted by
       kind against the free spares within 400 um before any change; the ECO stops if a kind falls short. The
       ``FAIL_LOW`` flops are spare flops on the always-on tree with a spare multiplexer as load enable, driven by
       the ``PORT_CFG`` N write gate's enable.
     - sign-off's equivalence of the revision with the patched RTL; ``+test=fail_low`` writes and reads back
       ``FAIL_LOW`` at every port with the port stopped and its gate closed
     - 20 cells needed (4 ``xor2_1``, 7 ``mux2_1``, 4 ``nand2_1``, 2 ``nor2_1``, 3 ``inv_2``), at least 16 of each
       kind free in reach; equivalence passes; ``+test=fail_low`` passes on the patched RTL
   * - M2
     - Ports 2 and 3 drive one DUT with ``FAIL_STOP`` = 1100. A ``FAIL_LOW`` write to port 3 (stopped) from 1 to 0
       while its pin idles high sets ``FAIL`` of port 3 on W+1, and port 2 stops on W+4 though its DUT never
       failed.
     - serious
     - The specification states the outcome and the host rule: change ``FAIL_LOW`` of N only while every port
       whose mask names N is stopped, or after taking N out of those masks, then clear ``FAIL``.
     - ``+test=fail_low``: the write with a named port running (its stop one edge after a reference port that
       stops on W+3), and the review's ports 2 and 3 case with both remedies
     - passes on the patched RTL; ``bad_fail_low_late`` (``FAIL`` one edge late) fails it
   * - M3
     - The read-back lands in the crowded read mux, the incremental route of 1.1 moved about 800 neighbours,
       holding every wire left violations, and a neighbour with Metal5 or Via4 shapes may not move.
     - serious
     - The base keeps four fifths of the Metal2 to Metal4 tracks over and round each island in global routing,
       keeps two free sites after each spare, and routes the nets that the revision meets below Via4. The
       revision routes only its changed nets, every other wire held, and releases no net with Via4 or Metal5
       shapes. Trial revisions ran on each routed base before the next change.
     - the trial revisions' record (``runs/spare_base.rst``); sign-off's frozen layers; the GDS mask change list
     - four trials, each of which changed the base; on the first base and on the trimmed base of 4ec8ec7 60 nets
       routed with no violation in one pass, frozen passes with Via4 and the layers above unchanged
   * - M4
     - ``make signoff-metal`` rebuilds the base and compares the revision with it, so a later change to a
       shared script would give a base other than the masks already made while both checks pass.
     - serious
     - ``make handoff-spare`` writes the base's views, the base's final DEF and GDS digests join the release
       layouts record, and ``make signoff-metal`` first runs ``make check-spare-layout`` against them.
     - ``make check-spare-layout`` and ``check-spare-layout-bad``
     - the rebuilt base equals its digests; the moved component changes the DEF digest. The skew trim changed the
       base before its sign-off, and its digests replaced the first base's in the record before the clean runs of
       4ec8ec7, whose ``make signoff-metal`` rebuilt it equal (``runs/release_layouts.rst``)

Release 1.5
-----------

Release 1.5 mends four faults of the sequencer and the sync logic that programs of the specification's rate class
showed at the pins of the 1.4 revision and of the 125 MHz grade. The mend changes how the sequencer steps through
loops, how a port arrives at syncs and when ``UNDERRUN`` sets, so it took the same review, with the requirements,
the plan and the interface specification as context. Each row's test is a bench case of release 1.5 that fails on
the unmended RTL of both parts (``make r15-bench-unmended``) and passes on the mended one (``make
r15-bench-mended``). Results are from the runs that ``runs/sequencer_mend.rst`` records and from the
clean-checkout runs of both parts.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - One port at P = 2 runs ``LOOP 400; LOOP 1; LOOP 1; VEC 8,4 (L); NOP (L); NOP (L); END``. Each ``LOOP`` spends
       two cycles in the execute register and reads pause while a ``LOOP`` or an instruction with ``L`` waits in
       the queue, so a pass takes longer than its four vectors: 2.99 cycles a vector, 4.48 four deep, with
       ``UNDERRUN``. After a start the lead rule counts written vectors only, so a port starts while its
       sequencer still steps through loops and runs dry after the fifth vector.
     - serious
     - A ``LOOP`` completes in one cycle, with the depth check registered as it enters execute. Reads pause only
       at an ``END``, and once a loop's end is known the fetch turns back to the body's second instruction while
       passes remain. The lead rule also waits until the sequencer is not behind, and at a start until it is
       still queueing entries.
     - ``+test=rate``: input A three and four deep at P = 2 to 4, input B and its variants, and seeded random
       programs of the rate class on all four ports; ``+test=loops``, which it follows in sign-off; the starts of
       ``+test=sync_row`` into loops, also behind a first ``VEC`` across three words
     - fails on the unmended RTL of both parts (a gap of 6 cycles at P = 2); passes on both mended parts, interval 2, release figure 1, skew 0
   * - F2
     - Port 0 runs ``VEC 0,4; SYNC 0011; SYNC 0001; VEC 8,8; END`` and port 1 arrives last at ``SYNC 0011``. Each
       ``SYNC`` marker needs an arrival and a release cycle of its own, so port 0 starts two cycles after port 1,
       and ``SYNC`` lines of a port's own in a row cost two cycles each.
     - serious
     - A ``SYNC`` that names only its own port writes no entry. A port takes in up to four markers of a row at
       once. Groups of ports whose rows are at most two long, with a first sync that releases on first syncs
       alone, keep the pair logic, whose needs are registered a cycle ahead, so the release stays a flat AND of
       flops. Other groups are released by a search over the four markers of each port, applied to the whole
       group at once (release figure 2 to 4, skew 0).
     - ``+test=sync_chain``: input C, the two-sync case at P = 2 to 4 and looped, the ``SYNC 0101`` variant, and a
       port that passes the first of two syncs and waits at the second; ``+test=sync_row``: three ``SYNC`` lines
       in a row, a second sync behind a two-level dependency, and eight seeded random four-port programs with rows
       up to four long
     - fails unmended (release 3 where 1 is due, skew 2 to 4); passes mended on both parts, skew 0, release figures up to 4
   * - F3
     - Port 0 waits at ``SYNC 0011`` and its pins stop on E-1 (a ``STOP`` write or a fail stop), while port 1's
       last pre-sync period ends on E. The release was decided in the cycle in which port 0's stop registered,
       so port 1 played on without ``SYNC_ERR``.
     - serious
     - A port's arrival flag clears on the edge on which its stop registers, so no release is decided in that
       cycle. The release decision itself is unchanged.
     - ``+test=sync_stop``: stops on E-2 and E-1 by fail stop and by ``STOP`` write, of the waiting and of the last
       port, each placed against a witness port that checks the stop edge
     - fails unmended (``SYNC_ERR`` reads 0, 408 vectors where 400 are due); passes mended, the stop edge confirmed by the witness port
   * - F4
     - Port 1 reaches ``SYNC 1011`` on time and waits about 450 cycles for port 0. ``UNDERRUN`` was raised at the due
       edge whenever the buffer head was empty, although the next entry was the ``SYNC`` marker; at a late
       ``END`` likewise.
     - minor
     - An empty head at the due edge only marks the port late, and ``UNDERRUN`` sets when the entry that then
       arrives is a vector.
     - ``+test=underrun``: a late ``SYNC`` marker with ``STATUS`` read during and after the wait, and a late ``END``
     - fails unmended (``UNDERRUN`` set with no late vector); passes mended

Release 1.6
-----------

Release 1.6 widens the sync search to rows of up to eight ``SYNC`` lines and gates its marker meetings by pairs of
ports on both parts. It took the same review as release 1.5, with the requirements, the plan and the interface
specification as context. Results are from the runs that ``runs/sync_rows.rst`` records.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - H1
     - Port 0 arrives last at ``SYNC 0011`` four times and ``SYNC 0101``, where ports 1 and 2 wait at four
       ``SYNC 0011`` and one ``SYNC 0101``. A port took in four markers at once and met the fifth as if a vector
       stood before it, so port 1 started on E+3 and ports 0 and 2 on E+5 (skew 2, release figure 6), and rows
       of six to eight lines released with figures of 6 to 9.
     - serious
     - A port takes in eight markers at once, and each marker's order among the run's markers of its mask is
       registered in the prefetch buffer, renewed on the edge of every move. Since release 1.7 the search runs
       four rounds a cycle, so rows of up to eight lines that meet in one order release within 3.
     - ``+test=sync_row``: rows of four to six lines at P = 2, 3 and 4 and in a sweep of the buffer head, arrivals
       0 to 16 cycles after a move-up; ``make r15-bench-rows-before`` holds the rows of five and six failing on
       release 1.5's RTL; ``+test=sync_search``: the rows of seven and eight lines behind words and at port 0,
       and ``make r15-bench-search-before`` holds those at port 0 failing on release 1.6's RTL
     - fails on release 1.5's RTL (figures 6 to 9, skew 2 at five lines) and, for seven and eight lines, on
       release 1.6's (figure 5); rows of four to eight lines pass on both parts, skew 0, figures 3 and 4
   * - H2
     - The search's marker meetings clock on every edge on the 117.5 MHz part, so idle standard-cell power is
       17.8% of full load against 15%; gated on any open root gate, eight markers a port put the 125 MHz part's
       one-port power at 46.5% of full-load core power against 40%.
     - serious
     - A port's own flags load only after an edge of its own root gate, and the meetings of two ports only after
       an edge of either's gate while either holds markers. The layout caps a merged clock gate at 64 registers.
     - ``make r15-own-checks`` and ``make r15g-own-checks`` (``check-power``); the gating assertion in every bench
       run
     - see ``runs/sync_rows.rst``
   * - H3
     - Rows of ``SYNC`` lines that the four ports meet in changing orders. The search passes a port's lines
       across ports one round at a time, and such rows take up to two rounds a line of the longest row: 8 rounds
       for rows of four lines and 16 for rows of eight, so the release figure reaches 5 and 9. Where a port of the
       search stays waiting, the search needs one round that adds nothing, and rows of three lines then release
       with a figure of 5.
     - serious
     - Release 1.7 runs the search four rounds a cycle on thresholds that keep, for each named port's
       position, whether a meeting marker lies there or beyond, and reads the ports' presence once a cycle. A
       sync passes at most one round after the syncs ahead of it, so rows of up to eight lines take at most 16
       rounds. Six rounds a cycle missed setup by 2.6 ns after routing, and tables folded into themselves each
       cycle did not route (``runs/sync_search.rst``). Since release 1.8 the search counts the last port of a
       group in which nothing can pass before it from the edge that loads its last vector before a complete row,
       and settles when the fourth round adds nothing, so searches of up to 16 rounds release within 4 at every
       period (``runs/early_search.rst``).
     - ``r15/sync_rounds.py`` (the rounds of the search's model and the sequences that take the most);
       ``+test=sync_row`` (rows of three, five rounds) and ``+test=sync_search`` (rows of four, five, six and
       eight lines at P = 2, 3 and 4 and at P = 4, 4, 3, 3, behind REPs and behind fetched vectors, and rows of
       three with a port left waiting); ``make r15-bench-search-before`` holds them failing on release 1.6's RTL,
       and ``make r15-bench-rows-eight-before`` the 25 sections of rows of eight and the three-port rows on release 1.8's RTL without the
       early search
     - every release of the bench within 4 on both parts, skew 0; the rows of eight release with figure 2 behind
       a ``REP`` and 4, 3 and 2 behind a fetched ``VEC`` at P = 2, 3 and 4 (5 before the early search)

Release 1.8
-----------

Release 1.8 mends a fault of release 1.7's search, in which a port could be released from a sync of two without
its partner, and closes the 117.5 MHz part's layout. Results are from the runs that ``runs/search_thresholds.rst``
records.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - H4
     - A ``STOP`` of port 0 behind its ``REP`` while port 3 waits for it at ``SYNC 1001``; then ports 2 and 3 meet
       three ``SYNC 1100`` lines, port 3 last. Port 3's thresholds toward port 0 kept the values of its earlier
       ``SYNC 1001``, since they loaded only while both ports held markers, so the search passed port 2 alone
       through all three lines and port 3 got ``SYNC_ERR``.
     - serious
     - A port's thresholds toward another port load while either holds markers, so they follow the port's own
       markers, and ``thresholds_right`` covers every pair in which the reading port holds markers.
     - ``+test=sync_search``: the stop and ``STATUS`` clear, then the rows at ports 2 and 3 after a ``REP`` of 60,
       80 and 99 at P = 2; ``make r15-bench-thresholds-before`` holds those sections failing at the pins with the
       old load condition and assertion
     - fails with the old load on both parts (port 3 plays n vectors, not n + 8; release figure 8); passes mended,
       figure 2, skew 0
