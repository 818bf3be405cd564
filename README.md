# Vireo-D2D

Vireo-D2D is one bunch-of-wires die-to-die link of the memory chiplet, built as a flat block (`vireo_d2d`) in
ASAP7 on OpenROAD-flow-scripts. It frames 512-bit flit beats from the chiplet fabric, holds them in eight staging
SRAMs until the far die has credits, and sends them on 1, 2 or 4 TX slices of 128 wires, each with a forwarded
strobe. In the other direction it captures two RX slices on their forwarded clocks, crosses them into core_clk
through SRAM FIFOs, aligns the slices, checks the CRC and hands 256-bit beats back to the fabric. Credits ride in
the frame headers. The core runs at 1.0625 GHz at the slow corner, with about 48,000 cells and 12 SRAM macros in an
L-shaped outline around the fabric router's notch.

<img src="doc/images/layout.png" alt="Routed vireo_d2d: the notch in the northwest, staging macros along the south edge, RX macro pairs in the northeast" width="300">

The picture is the routed block of run R4 without the supply mesh above M7, made by `make doc/images/layout.png`.

The block is **not signed off**. It has been taken to GDS, and the whole sign-off run on that GDS ends OPEN on two
items: clock-pin slew at TT on one pin, and data slew at FF on the loads of one buffer. The RTL is frozen.

## Targets and results

Figures come from the runs in [runs/](runs/README.rst). The layout figures are from run R4 on commit 1c2776d (RTL
frozen at 1610bef), with its whole sign-off run recorded in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| TX throughput, 8-flit frames at width 4 | at most 1032 cycles per 1000 beats | 1032 | R4 |
| RX throughput, 8-flit frames at width 2 | at most 2063 cycles per 1000 beats | 2062 | R4 |
| TX latency, idle link with credits | at most 11 core cycles | 9 | R4 |
| Cell count | about 48,000 | 47,769 after synthesis (Yosys), 57,187 standard cells routed with the trees and repair | R4 |
| Setup in func and shift at SS, TT and FF, extracted | no negative slack | met, worst +8.3 ps (func at SS) | R4 |
| Hold in func and shift at SS, TT and FF, extracted | no negative slack | met, worst +2.7 ps (at FF) | R4 |
| core_clk insertion and skew at SS | at most 350 ps and 80 ps | 344.8 ps and 71.5 ps | R4 |
| cfg_clk insertion and skew at SS | at most 350 ps and 80 ps | 317.4 ps and 3.4 ps, mean 13.8 ps from core_clk's | R4 |
| rx_clk insertion and capture spread at SS | at most 350 ps and 80 ps | 207.8 and 208.4 ps; 12.3 and 13.8 ps | R4 |
| TX per-slice output skew | at most 80 ps at SS and FF | 33.4 to 69.8 ps at SS, 17.0 to 39.0 ps at FF | R4 |
| SLVT share of cells | at most 32% | 4.4% | R4 |
| Utilization of the L at RTL freeze | 52% | 51.2% (10,187.7 of 19,896 µm²); 57.1% routed | R2, R4 |
| Static IR drop per rail | at most 3% | 2.42% (17.0 mV) at 139.6 mW | R4 |
| Clock-pin slew at TT | at most 60 ps | 67.7 ps on 1 of 8,367 pins (open) | R4 |
| Slew, capacitance, fanout | Liberty's limits | 0.3234 ns against 0.32 ns at FF on 12 pins of one net (open) | R4 |
| DRC, LVS, antennas | clean | DRC and LVS pass, no antenna rules in the kit | R4 |
| Coverage | 90% of lines and branches | 100% and 100% | R4 |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 and 19 of 20 | R4 |

## What is closed and what is open

Closed: the specification, interface document and review table, the Murphi models of the credit protocol, the
RTL (frozen at commit 1610bef, die area 140.4 x 195.75 µm = 27,483.3 µm² with the notch of 77.76 x 88.29 µm), the
testbench, coverage, the constraints for both modes, and the flow to GDS with the project's own clock structure.
The whole sign-off run passes every check but the two open items below, and the project's own target checks
(`make targets`), the scan shift simulation of the final netlist and the four-state reset simulation pass.
The sign-off's one mutant survivor, the unpacker's frame flag without its reset, is proved equivalent by our own
induction proof in `make test`. The core reset sets LINK_DOWN on the same edge, so the flag it keeps is cleared
one cycle later while the unpacker is held idle. Sign-off still counts it as a survivor, because its own proof
does not finish in time.

Open:

- Clock-pin slew at TT reaches 67.7 ps on one RX write pointer flop, on a clone of the write clock inverter whose
  net also carries its macro pair's write clock pins 27 to 38 µm away (R4).
- One placement buffer (BUFx10) drives 115 gates, and their inputs reach 0.3234 ns of slew at FF against 0.32 ns.
  A 10% slew margin at global route did not split it (R4).
- Hold repair inserts about 7,300 buffers, 3,000 of them at global route with its 15 ps margin, which closed hold
  at FF (R4).
- The TX strobe comes 7 to 36 ps after the latest data bit, not the planned 40 to 50 ps. The chain after each
  strobe is sized to 60 ps of setup slack at SS, and every slice keeps 51 ps or more of setup margin and 308 ps or
  more of hold margin at both corners, with its skew within 80 ps (R4).
- The data bits of TX2 and TX3 spread over 34 ps at SS, against the plan's 25 ps.
- The frame builder has half of the hold misses before repair. The fabric ports' minimum input delay of 0 counts
  from the mean clock arrival, so registers clocked later than the mean need padding at every input.
- `make signoff` has not yet been run end to end from a clean checkout. Its parts were run stage by stage for R4.
- The hand-off SDC in build/views is the project's own, which sources the sign-off tool's sdc.tcl for the port
  delays' reference pins. A self-contained SDC for the chip's top is still to be written.

The design review table names a test or run for each finding. The bench runs named there pass, the Murphi
models pass, R12's pin timing table is in the interface document (run R4), R13's hold at both corners holds
for the RX capture flops (R4), and R14's crossing check passes in the whole sign-off run.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: signoff's lock, design, bench, coverage and mutants checks; the flow through global placement; `signoff run --early` on the placed database; the unpacker reset proof, the floorplan and scan check, and the four-state reset simulation, each with its fault cases |
| `make bench-local` | The bench runs with Verilator outside signoff, from random flop states |
| `make model` | The Murphi models of the credit protocol (outside CI, about five minutes) |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds` | The flow stages; each rebuilds only when the content of its inputs changes |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run, `make targets`, and the scan shift simulation of the final netlist, each with its fault cases |
| `make targets` | The project's own target checks on the routed database: clock insertion and skew, RX capture spread, TX skew, SLVT share, utilization, clock-path slew, and the pin timing table |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF (one session each, without the driving cell), netlist, SPEF and SDC |
| `make scan-sim`, `make reset-sim` | Scan shift through every chain of the final netlist; four-state reset simulation of the RTL in Icarus |
| `make unpacker-proof` | Induction proof in SymbiYosys that the unpacker's frame flag needs no reset (about 70 s) |

The build folder is `build/`. It can be a link to a cache folder, and it is never committed.

Tools: the installed `signoff` command is the project's sign-off and is needed for `make test`. The flow needs
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, OpenROAD and OpenSTA. The bench needs
Verilator, the reset and scan simulations Icarus Verilog 13, and the unpacker proof SymbiYosys with Yices. The
models need Rumur (Debian package rumur) and a C compiler. The documents are reStructuredText.

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file; `vireo_d2d.sv` is the top |
| sim/ | the simulation model of the register-file macro |
| tb/ | the testbench, the far-die model, the reference model, the reset and scan simulation benches |
| formal/ | the harness of the unpacker reset proof |
| model/ | Murphi models of the credit protocol |
| constraints/ | the SDC for the flow and for each mode |
| flow/ | the OpenROAD-flow-scripts configuration and the project's Tcl hooks, clock structure included |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks, target measurements, views and report scripts |
| doc/ | specification, interface, review table |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
| tests/cases/ | inputs that the project's own checks are tested with |
