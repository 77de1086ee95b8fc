Rime-BFE integration notes
==========================

``bfe_top`` is delivered as a hardened block with its eight partitions inside.
These notes list what the chip and its neighbours must provide and what they
can rely on. The ports and formats are specified in the interface document.

Views
-----

``make views`` builds the partition's hand-off views into build/bfe_part/, and
``make top-gds top-views`` the top's into build/bfe_top/, each named after its
level (``bfe_top.gds``, ``bfe_top.lef``, ``bfe_top_slow.lib`` and so on).
Revision B's are built by ``make revb-gds revb-views`` into
build/bfe_part_revb/ and ``make revb-top-gds revb-top-views`` into
build/bfe_top_revb/, with the same names:

==========================  ==============================================
View                        Content
==========================  ==============================================
GDS                         ``bfe_top.gds`` with the partitions merged
LEF                         Abstract with pins, obstructions and supply pins
Liberty                     SS, TT and FF timing models, one corner per file
Verilog                     Final netlist of each level
SPEF                        Parasitics of each level
SDC                         Constraints by mode (``func``, ``shift``)
==========================  ==============================================

The partition's timing models give each input one setup and one hold value.
Setup is taken at a 320 ps input edge and hold at an ideal edge, and every
input but ``clk`` carries a 150 ps slew limit, which the top's repair and its
sign-off enforce. The gap between the two edges covers the 5% derate on the
partition's own paths, which the models leave out.

The models are written without derates, so each hold value holds the level's
own clock tree at its nominal delay. The top's constraints therefore derate
the partition's check arcs by 5% on the early side
(``set_timing_derate -cell_check -early 1.05``), which brings the hold slack
at the partition inputs close to that of flat timing. The chip should do the
same on ``bfe_top``'s models, whose hold values hold the top's tree of about
450 ps at FF.

The SRAMs have a typical timing view only. Every figure that rests on it is an
estimate, and sign-off derates the macros by 10%.

Placement and pins
------------------

- The block is a 3:1 rectangle whose long south edge abuts the ingress
  processor. All 1,680 pipe pins are on that edge in the processor's order,
  interleaved by pipe. ``clk``, ``rst_n`` and the scan ports are on the north
  edge at the middle.
- Signals use M1 to M7. M8 and M9 are the block's power mesh, which the chip
  feeds from bumps above it. The bump positions used for the IR-drop figures
  are listed in the top's sign-off configuration.

Clock and reset
---------------

- ``clk`` runs at 1.0625 GHz in mode ``func`` and at 100 MHz in mode
  ``shift``. The pipe budgets (380 ps input delay, 420 ps output delay) count
  from the mean clock arrival at the block's port registers, so the chip's
  tree must deliver ``clk`` to the block pin in step with the ingress
  processor's registers.
- ``rst_n`` is asynchronous. Hold it low for at least 300 cycles of ``clk``
  with the clock running. The ingress processor must send no descriptor before
  the seventh rising edge after ``rst_n`` rises.

Traffic and configuration
-------------------------

- Each pipe takes at most one descriptor every two cycles, with at least one
  empty cycle between descriptors. A descriptor that follows another on the
  next cycle is discarded, and the results of that pipe would then no longer
  match its descriptors by order.
- Configuration packets are sent on pipe 0 only. Writes are applied in empty
  slots, so a pipe that runs gap-free holds back writes, and the block answers
  busy once a queue fills. Software must then wait for every outstanding
  answer, send resume, and resend from the first refused write.
- At 446 M/s per pipe, writes at one per 20 cycles are never refused and are
  applied in every partition within 24 cycles.

Scan
----

The block has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``, shifted at
100 MHz with ``scan_en`` set. ``scan_en`` must be 0 in mode ``func``.
