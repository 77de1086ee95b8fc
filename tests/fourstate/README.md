# Four-state simulation after reset

We simulate the whole of `bfe_top` in Icarus Verilog 13 from power-up, with every register and every SRAM
word unknown, and require that no control output is unknown once reset has acted. Icarus compiles the RTL as
written. Its "sorry" messages on constant selects in `always_comb` only widen a process's sensitivity, so they
change nothing.

The RTL is run twice. The first run takes the RTL as written, where an `if` or `case` on an unknown select
takes its `else` or `default` branch. The second run takes a Verilog model of the same RTL written by Yosys
(`read_slang`, `proc`, `opt_clean`), in which every branch is a multiplexer and an unknown select gives an
unknown output. A third run repeats the first with `rst_n` high for 10 cycles before it falls.

    make fourstate          # the three runs, about 30 s
    make fourstate-fault    # the check must refuse a missing reset, about 30 s

Logs are in `build/fourstate/<run>/sim.log`.

## Models

The kit cells and SRAM macros that the RTL instantiates are modelled in `fourstate_models.v`.

| Cell or macro | Model |
|---|---|
| `ICGx1_ASAP7_75t_R` | Latch open while the clock is low. An unknown enable at a rising edge is reported, because Icarus takes a 0-to-x edge of the gated clock as a rising edge. |
| `TIELOx1_ASAP7_75t_L` | Constant 0 |
| `fakeram_256x64`, `fakeram_256x128` | The array starts unknown. A write with an unknown enable, write or row makes the whole array unknown, as the kit's model does. A write replaces the word (the kit's model ORs it in). Read data is unknown in every cycle without a clean read. |

## Checks

| Check | Signals | Rule | Verdict |
|---|---|---|---|
| Control outputs | `p0_res_valid` to `p7_res_valid`, `scan_out[15:0]` (24 bits) | 0 or 1 at every falling edge from 10 cycles after `rst_n` falls | fails the run |
| Data outputs | `p0_res_data` to `p7_res_data` | 0 in every cycle in which the pipe's `res_valid` is not 1 | fails the run |
| Results | every result | the value expected from the interface specification, on the bits that must be known | fails the run |
| Unknown result bits | every result | listed with their cycle and mask | note |
| Internal control | `busy`, `credits`, `wr_valid`, `wr_credit`, `due`, counter flags and miss counts | first unknown cycle | note |
| Clock gates | every `ICGx1_ASAP7_75t_R` | first rising edge with an unknown enable | note |

The top has no credit, busy or ready port. `scan_out` is tied to 0 in the RTL, because the chains are stitched
after synthesis.

The stimulus holds `rst_n` low for 300 cycles (the specification's minimum reset) and then idles for 300
cycles. It then sends register reads and writes, one table read of a row that no write has reached, writes of
the nickname, the four I-SID ways of one row, the five B-MAC ways at the DA and SA rows and one ECT row, table
reads of each of them, a lookup on every pipe that hits all three tables, a lookup of an unwritten I-SID row
(pipe 5) and of an unwritten group B-DA row (pipe 3), error descriptors on pipes 2, 4 and 6, counter reads,
resume and an unused opcode. It ends with 300 idle cycles.

## Results

| Run | Control unknown (bit-cycles) | Data not 0 while idle | Results known / with unknown bits | Gates with unknown enable | Verdict |
|---|---|---|---|---|---|
| RTL as written | 0 in 290 reset cycles, 0 in 806 after release | 0 | 44 / 3 | 3 | PASS |
| Yosys model | 0 in 290 reset cycles, 0 in 806 after release | 0 | 44 / 3 | 3 | PASS |
| RTL, `rst_n` high for 10 cycles first | 0 in 290 reset cycles, 0 in 806 after release | 0 | 47 / 0 | 0 | PASS |

`busy`, the credits, `wr_valid`, `wr_credit` and the read-back slot marker stay known in every run.

## Reset fill row

The reset fill row counter `fill_row` of each partition's table port has no reset of its own. It counts while
the partition is in reset and is cleared while it is not. When `rst_n` is low from power-up, the counter is
never cleared, so it stays unknown through the whole reset. Every macro is written at an unknown row in each of
the 305 cycles from power-up until the partition leaves reset, and the model makes each array wholly unknown.
At release all 256 rows of partition 0's I-SID way 0 are unknown, and every other macro sees the same writes.

No control output is affected, because no valid, credit or busy register depends on the table contents. The
unknown words reach the result data and the counter enables only:

| Cycle | Where | Unknown |
|---|---|---|
| 634 | pipe 0, table read of I-SID way 0, row 0x40 | `ecc` and `data` of the answer |
| 761 | `u_counters`, `drop_flag` of pipe 5 and `miss_flag` of pipes 3 and 5 | the enables of three counter clock gates |
| 762 | pipe 5, lookup of an unwritten I-SID row | every flag from `isid_hit` to `multi_hit` except `fallback`, `bvid`, `tree`, `forward` |
| 762 | pipe 3, lookup of an unwritten group B-DA row | `da_hit`, `multicast`, `down`, `ecc_error`, `ecc_fixed`, `multi_hit`, `forward` |

The path is `fill_row`, `write_row`, the macro's row, the read word, the SEC-DED decoder's flags, the way hit
and select, the result register and, through the output spine, the counters' flags. In the RTL run the
`forward` bits [15:8] of the two lookups stay 0, because the `if` on the unknown `da_hit` takes its `else`
branch, and in the model run they are unknown. Icarus clocks the three counters in spite of their unknown
enables, so the drop and miss counts read back as known values, and a pessimistic simulation would show
them unknown.

The silicon is not affected. The specification's minimum reset of 300 cycles reaches the partition's reset
register as a reset at least 299 cycles long, so the fill writes all 256 rows from any start value. No
synchronous RTL change can give the counter a known start in a four-state simulation, because with `rst_n`
held low from power-up every register either stays unknown or settles to a constant. A four-state or
gate-level run must therefore let `rst_n` fall from high, at least 7 cycles after power-up, or start
`fill_row` at a defined value. The lead run does the first. When the pin is released, `fill_row` is 0x27 after
295 fill writes, every row is zero and every result is known.

## Fault test

`make fourstate-fault` copies the RTL into `build/fourstate/fault` and removes the reset of `due`, the
read-back merge's slot marker, which drives `p0_res_valid`. Both the RTL run and the model run must fail on
that output after release. They do:

    FOURSTATE FAIL cycle 307 (after release): p0_res_valid is x

The pipe port's own reset holds the pin at 0 while in reset, so the unknown appears at cycle 307, when the
port leaves reset, and lasts 7 cycles in the RTL run and 10 in the model run.

## Not covered

The synthesised and final netlists are not simulated, and neither is mode shift. Outputs are sampled once a
cycle, at the falling edge, which is enough because every output is driven from a register.
