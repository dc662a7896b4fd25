Integration notes
=================

``txffe`` is delivered as one L-shaped hard block with the eight ``ffe_half``
partitions inside it. The clock synthesizer of the instrument occupies the
notch at the upper right, and ``core_clk`` enters at the notch's inner corner.
The DAC sits below the bottom edge, where each partition drives its 384 data
bits and its forwarded clock directly above its sub-DAC.

Hand-off views
--------------

============================== ===================================================
view                           made by
============================== ===================================================
GDS of both levels             ``make signoff``, merged with the kit's cells
LEF abstract (L-shaped)        ``make signoff``, from the routed top
Liberty at SS, TT and FF       ``make signoff``, one corner per session
netlist                        ``make signoff``, the routed netlist of each level
SPEF                           extracted by the sign-off command at each corner
SDC, modes func and shift      ``constraints/txffe.sdc`` with ``SIGNOFF_MODE`` set
pin order                      ``flow/txffe/floorplan.tcl`` and ``flow/ffe_half/pins.tcl``
skew report                    ``make signoff``, from flat extracted timing
============================== ===================================================

Pins
----

Every port but the forwarded buses and ``core_clk`` is on the left edge. The
buses leave from the bottom edge in lane order. Bus N lies under partition N,
sample 0 at the left, with ``fwd_clkN`` between samples 23 and 24, at the
partition's centre. Inside a partition the pins sit on M5, and the top joins
them on M7.

Constraints
-----------

One SDC serves both modes. The variable ``SIGNOFF_MODE`` (``func`` or
``shift``) selects the mode and sets ``scan_en`` by case analysis. Times are
in ps and loads in fF. The forwarded clocks are generated clocks on the
output ports, and each bus is timed against its clock at the pins with a
window of +/-45 ps. The constraints give ``fwd_clk`` an uncertainty of 1 ps,
where the specification gives none, because the sign-off check takes an
uncertainty of 0 as missing. This makes the window 1 ps narrower on each
side.

The multicycle paths on the buses (0 for setup, -1 for hold, in both levels'
constraints) are the only multicycle paths. The only false path inside one
clock is the partition's bus in the layout flow's own mode, which leaves the
bus to the sign-off modes, where it is timed. The multicycle paths hold because ``fwd_clkN`` rises on the same
``core_clk`` edge that launches its bus: the testbench asserts in every
``core_clk`` phase of every run, from the bring-up on and outside the cycles
around a core reset, that each ``fwd_clkN`` is high in the high phase and
low in the low phase of ``core_clk``
(``txffe_tb``, the forwarded clock check), and it compares every sample of
the bus with the model on that edge.

Resets and clocks
-----------------

The three resets are asynchronous at the ports and must be held for the
minimum lengths of the specification (16 ``core_clk``, 8 ``cap_clk`` and 8
``reg_clk`` cycles), with their clocks running. ``fwd_clkN`` stops while the
core is in reset and starts on the second ``core_clk`` edge after the
partition leaves reset. The DAC must therefore ignore the bus until its
forwarded clock runs.

Power
-----

VDD and VSS are fed from bump landings on M9 at a 50 um pitch for each rail,
placed as the specification gives them (the landings are listed in
``signoff/txffe_power.toml``, written by the flow).
The top's own drop is budgeted at 2.5% and each partition's at 0.5%. The SRAMs
are budgeted at 3.0 mW per ``fakeram_256x64``, 1.0 mW per ``fakeregfile_128x64``
and 0.5 mW for the ``fakeram7_64x28``; sign-off's power analysis of the
testbench workload reads 3.1, 3.8 and 3.1 mW from their Liberty views, and
the drop is judged at those figures. These SRAMs have a typical timing view
only, so every figure that rests on them is an estimate.

Scan
----

Chains 0 to 3 are ``core_clk`` chains that start in the top and run through
the eight partitions in order. Chain 4 is on ``cap_clk`` and chain 5 on
``reg_clk``. Shift at 100 MHz with ``scan_en`` high. The SDFH scan registers
of ASAP7 have only an inverted output, so every chain inverts between
neighbouring registers, and a pattern generator must allow for it.
