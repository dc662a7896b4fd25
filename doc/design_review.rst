Design review
=============

The plan was reviewed on the requirements and the plan alone, by working
concrete cases through it. A second round of cases came later, from the same
documents. R13 was found after release 1.0 and is fixed in release 1.1 by an
ECO on the released layout. R14 to R17 came from the review of the plan for
the 112.5 GBd grade of release 2.0, and R18 to R22 from the review of the
plan for release 2.1, which adds spare cells to both levels of the grade and
error insertion by a metal-only ECO on its top, and R23 to R27 from the review
of the plan for release 3.0, the low-power revision. Each finding below names the
failing case, its severity, the fix that the specification now carries, or
the reason for none, and the test or run that covers it.

===== ======================================================== ======== ============================================================ ==============================================
item  failing case                                             severity fix                                                          covered by
===== ======================================================== ======== ============================================================ ==============================================
R1    ``fwd_clk`` through a clock gate leads data from scan    high     a delay of dont_touch clock inverter pairs after the gate,   partition sign-off port budget on ``dac_data``
      registers by their clock-to-output, so data trails by             equal to the register's clock-to-output less the gate's      against ``fwd_clk`` at SS and FF; skew report
      45 to 80 ps at SS against +45 ps                                  delay; window budget of 35 ps; non-inverting output cells
R2    the top derates whole partition arcs of about 340 ps     high     views written one corner per session, derates in the arcs,   top sign-off timing; skew report from flat
      again, which uses up 34 ps of the 45 ps window                    no further derate on ``u_half*`` at the top, trunk split     extracted timing at both corners
                                                                        between the two partitions of a lane
R3    the odd partition's 97th symbol, precoded, does not      high     the corridor takes symbol 0 of the next word from the edge-4 testbench run workload (PRBS31Q, Gray,
      exist in any register before edge 5                               logic                                                        precoding, every sample of both partitions
                                                                                                                                     from the first word)
R4    a commit requested during a load copies a half-written   medium   only the table builder commits, between loads; requests      testbench run tables: commit request during a
      table; a core reset mid-load leaves a half-written                wait with status; shadows invalid after reset until loaded;  load, core reset during a load
      shadow                                                            both partitions of a lane written on one cycle
R5    a reset of one side of the capture handshake lets the    medium   capture only after arm seen low; done falling while arm is   testbench runs capture and handshake:
      capture side overwrite rows that the core is reading              high aborts; minimum arm-low time and reset lengths stated   during a capture and during the adapter's read,
                                                                                                                                     ``core_rst_n`` alone during a capture
R6    a register write to a running lane's pattern memory      medium   access only while the lane is stopped, otherwise immediate   testbench runs patterns and registers; tap
      corrupts a word; holding it off deadlocks the port; a             acknowledge, write dropped, read 0, sticky error; atomic     writes during adaptation in run capture
      tap write is lost between the adapter's read and write            adapter update with fixed priority; tap writes refused
                                                                        while the lane adapts
R7    twelve pattern SRAMs in one 42 um band come near the     medium   0.5% of drop in the partition and 2.5% at the top; M8        sign-off ir at both levels and their sum
      top's drop limit                                                  straps on the partitions' M6 strap positions; bumps given
                                                                        as points across their landings
R8    the top cannot be 18,000 cells; a second corridor stage  medium   one corridor stage, latency 8; the top counted unit by unit  first synthesis count in the run records
      buys nothing                                                      at the first synthesis
R9    a pattern of a length that is not a multiple of 96       medium   none: a partial last row needs a second read in the cycle    testbench run patterns, 1 and 256 rows across
      symbols cannot always be stored repeated                          of the wrap, which single-port SRAMs cannot give; lengths    the wrap
                                                                        are whole rows
R10   ``cap_rst_n`` pulsed before done leaves arm high and     high     the capture side's reset state reaches the core as a level;  testbench runs capture and handshake:
      done low for ever, so the adapter hangs                           the core aborts, holds arm low during that reset and for 32  a half-stored capture, and the core arming
                                                                        cycles after it, then re-arms                                while ``cap_rst_n`` is asserted
R11   a commit for one lane's adapter load makes another       medium   loads never commit by themselves; commits wait while hold is testbench run capture: a held group and an
      lane's staged tables live before its group is complete            set, so a group of lanes goes live on one edge               adapter pass on another lane
R12   a reset asserted asynchronously into synchronous-reset   high     each reset synchronizer is followed by two plain registers,  testbench run writeback: core reset during
      registers can change an SRAM address before its write             and every synchronous reset comes from the second, so the    an adapter's write-back; sign-off timing of
      enable, so another tap word is overwritten                        reset is asserted on a clock edge and timed                  the reset paths
R13   a host that raises ``reg_req`` while ``reg_rst_n`` is    high     release 1.1, by an ECO: the request sampler is held low      testbench run frontedges of the patched copy,
      asserted, or holds it high through that reset while it            during the front end's reset, so a request that is high on   at ``reg_clk`` slower and faster than
      waits for ``reg_ack``, is never answered, because                 the first edge out of it is taken there; an access that the  ``core_clk`` and with the core in reset across
      release 1.0 takes a request only on a rising ``reg_req``          reset cut after the core carried it out is carried out       the release, which fails on release 1.0's
                                                                        again, as the interface document states                      RTL; sign-off of the ECO (``txffe_eco``)
R14   the outline cannot take a larger netlist: one 4% larger  high     the grade's die and core are release 1.x's boxes, and its    floorplan check of ``ffe_half_g112`` in CI
      at 853 ps gives a 52.96 x 129.16 um die, a 57.96 um               cell area after the scan swap stays at or below release      (``make floorplan``, with its bad inputs in
      pitch and a top of about 469 x 286 um, so both outline            1.x's; time is found by threshold voltage first, and a cell  ``make fault-floorplan-g112``); sign-off's
      goals fail and every bus pin moves                                is upsized only where area is given back                     frozen checks of both grade levels against
                                                                                                                                     release 1.1
R15   the slack that the grade needs was not known: every      medium   release 1.1's layouts timed flat at 853 ps, and the          the run record "112.5 GBd grade: release 1.1
      register path loses exactly 50 ps at 853 ps, and the              partition synthesized at 853 ps, before any change           timed at 853 ps"
      repair left many endpoints near its margin
R16   numbers derived from the period left at 903 ps: the      low      one period variable for each configuration                   the grade's sign-off sdc and exceptions
      top's 900 ps ``set_max_delay`` on the three reset ports           (``CORE_PERIOD_PS``), from which every such number is        checks; the specification's tables for both
      and the crossings breaks the grade's 0.85 ns bound, and           derived; releases 1.0 and 1.1 keep 903 ps                    grades
      the documents gave the DAC's setup and hold, the scan
      budget and cycle times from 903 ps
R17   testbench time at the faster clock: the runs paced by    low      the runs measured at 0.853 ns; the locked testbench stays    the grade's bench check; the run times in the
      ``reg_clk`` and ``cap_clk`` simulate 1.059 times as many          as it is, and any pacing change goes through the grade's     grade's run record
      ``core_clk`` edges, so the twelve runs go from about              design description
      38 s to 40 s
R18   spare registers that are dont_touch before the clock     high     only the combinational spares and the tie cells are          the base's layout run of both levels through
      tree stop the tree builder, which must reconnect the              dont_touch from the start; the spare registers are fixed, on the tree, with the spare registers counted as
      clock pin of every sink and refuses that on a dont_touch          ``core_clk``, free of dont_touch until the tree is built and sinks in the own clock tree check; the ECO's
      instance, so neither grade level gets past the tree               dont_touch after it; an ECO clears dont_touch on a spare     frozen clock_tree item
                                                                        before it moves its inputs off the tie net
R19   an inversion of the least significant bit alone is no    medium   both bits of the symbol are inverted (level s becomes        error insertion test of the ECO's copy:   
      error in the binary PRBS forms: levels 0 and 3 become 1           3 - s), which with Gray coding is one bit error of the       insertion in every source form, binary and
      and 2, on the same side of the middle threshold, so a             source; a second XOR2 a lane                                 quaternary, with Gray coding and precoding on
      receiver counts nothing                                                                                                        and off, every sample compared with the model
R20   release 1.1's rule applies every patch in ``eco/`` to    medium   the ECO's patches stand in a folder of their own and are     releases 1.0 and 1.1 and the base rebuilt in
      its one patched copy, which release 1.1's equivalence             applied by their own rule to a second copy, made from        the closing run with their recorded figures
      reference, the grade's base and both testbenches read,            release 1.1's with the model, which only ``txffe_g112_eco``  and final DEFs; equivalence of
      so a new RTL patch there puts error insertion into                reads                                                        ``txffe_g112_eco`` with its own reference
      release 1.1's reference and into the base's synthesis,
      and a model patch finds no model to apply to
R21   an ``ERR_INSERT`` write held through a core reset was    medium   the register port's own rules hold for ``ERR_INSERT``: a     error insertion test: a write held through   
      planned as not carried out, against the register port's           write held through a core reset is carried out after it, on  a core reset, a write cut by a reset of the
      rules, and a write whose acknowledge a reset of the               idle words, a cut write can act twice, and ``ERR_INSERT`` is front end, and a write in the first cycle
      front end cut is taken again on E5 and inserts two                listed among the writes that act again                       accepted after each reset, checked against the
      errors, which the host cannot read back                                                                                        model's error count and positions
R22   the spare cluster named a mux cell, which the ASAP7      low      an AO22 in its place, which makes a mux with an inverter     the spare insertion step of the base's layout,
      libraries do not have, so a lookup of the cluster by                                                                           which stops when a master of the cluster is
      master name finds nothing for it                                                                                               missing
R23   a gate on a lane's registers enabled by its run bit      high     each register gate's enable is that group's own load         locked sources and minreset runs on RTL and
      stops the stop and start work of a stopped lane (no idle          condition and reset in the RTL, never a mode bit; an         both netlists; added restart, sourcechange and
      word, LANE_CFG never taken, no seed loaded, row not               unselected generator is gated only while it holds zero, with abort runs; five gates enabled by a mode bit,
      cleared), a gated unselected generator keeps its                  two assertions on that invariant                             each caught
      power-up state and corrupts the ORed lane word, and a   
      capture count gated by capturing misses its clears
R24   the SRAM gates alone bring the locked workload, which    high     the locked workload's target is 125 mW, and the pattern      sign-off power of txffe_lp on the locked
      reads no SRAM after bring-up, to about 125 mW, so a               workload (5% lower), the top's own cells (10% lower) and the workload and of its pattern variant, against
      power target on it says nothing of the logic                      partition (8.0 mW) are targets of their own; the documents   release 1.1's layouts measured the same way
                                                                        give the SRAM gates' saving apart                            (power targets check)
R25   the plan's split of 171.0 mW took the macro group for    medium   the four parts as the command adds them (partitions 68.1,    the power breakdown of release 1.1 and 3.0,
      SRAM power, but it also holds the fixed macro_mw adders           SRAM views 48.0, adders 38.5, top's own cells 16.4 mW), and  whose instance table by group plus the
      and the eight partitions at their own run's figure, so            the logic target derived from the measured figure            partitions and the adders gives the total
      the top's own cells are about 16.5 mW, not 55
R26   no run of the locked testbench has four user-pattern     medium   the pattern workload is the locked run that reads every      sign-off's power check alone on the variants
      lanes with a capture and an adaptation, the capture runs          lane's pattern memories longest, named at the constraints'   of txffe_eco and txffe_lp
      set reg_clk and cap_clk faster than the constraints,              periods in a variant of each top configuration
      which the power check refuses, and a configuration takes
      one workload
R27   an ICGx1 beside the SRAM clock pin takes 165 to 185 ps   medium   each gate is an ICGx2 of LVT in the place of release 1.x's   the project's clock tree check with the SRAM
      at SS with about 330 ps of slew, so a gate balanced at            SRAM clock buffer, fed from the tree one level above the     pins counted at SS and FF (CLOCK_TREE_SRAMS),
      its input lands the SRAM pin one gate delay late, over            nearest leaf's input; fed at the leaf's input, as in release and sign-off hold at FF at the top, in the
      the skew target, and takes that delay from the hold of            3.0's first release run, the pins came 76 ps after the       release run of the taps
      the SRAM's inputs at FF                                           latest register at SS (skew 112.5 ps), and one level up 72.9
                                                                        ps of skew
===== ======================================================== ======== ============================================================ ==============================================

The review of release 2.1 also made two conditions of the plan explicit. The
ECO keeps M5 and above only if the wires to be held are made special nets,
the changed nets are routed and their wiring is spliced back, because the
router moves neighbouring nets and clock trunks. The floorplan and scan checks
must count the spare registers apart, or they fail on unstitched spares. That
review did not work the hold time of the path from the pulse register to the
lane word register, or the congestion of the new nets on M2 to M4, which the
ECO's sign-off timing and routing checks cover.
