# Eucalyptus-CRE

Eucalyptus-CRE is the multi-tenant collective reduction engine of one pipeline half of the fabric
switch, built in ASAP7 for a 943 ps core clock (1.06 GHz). Ingress sends 64-byte FP32 or BF16
contributions tagged with a slot handle that the engine granted; the engine adds the contributions
of one chunk in on-chip SRAM and sends the sum to egress when the last participant has arrived.
The top level `cre_top` holds the scheduler, the slot allocator, the contribution lookup, the
crossbar and the merge. The partition `cre_slice`, hardened once and placed four times, holds the
slot banks, the read-modify-write pipeline with its FP32 adder lanes and the lazy scrubber.

![cre_slice after routing](doc/images/cre_slice_route.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan, floorplan,
clocking and the derivation of sizes and margins), `interface.rst` (ports, registers, formats and
the outcome wherever requests meet), `integration.rst`, `design_review.rst` and `models.rst`.

## Status

The design is **not signed off**. The RTL is complete at full size and passes its testbench; the
slice is routed to GDS with its hand-off views, and its whole sign-off run fails on 31 input slews
over Liberty's limit, a removal miss of the reset in the shift mode and 11 constant or unread
ports (runs/signoff-slice.rst); the top is synthesized and placed but misses timing by about 1 ns
on the crossbar's and merge's wires across the die, and its cell count is over the size bar. Every
figure below comes from commit `c1f2428` unless a run record says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels (`signoff --only lock,design,bench`) | pass | PASS, 13 of 13 items | CI |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.999 (1.998 for the block at 2 lanes) | bench `+test=workload` |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.500 (1.0 for the block) | bench `+test=workload` |
| grant latency | at most 4 cycles | 3 cycles | bench `+test=workload` |
| adder lanes per slice | 2 to 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,136 (13.7% SLVT) | runs/synthesis-lanes.rst |
| cre_top cells (slices excluded) | about 18,000; size bar 54,000 | 75,055 (6.6% SLVT), **over** | runs/synthesis-lanes.rst |
| SLVT share per level | at most 32% | slice 13.7%, top 6.6% (synthesis) | runs/synthesis-lanes.rst |
| banned-class cells (AOI/OAI 5+, FA, MAJ) | counted | slice 12 + 0 + 75, top 13 + 0 + 683 | runs/synthesis-lanes.rst |
| cre_slice placed setup WNS at SS, 5% OCV, 28 ps | at least -47 ps | +77.6 ps, 54% utilization | runs/placement.rst |
| cre_top placed setup WNS at SS | at least -47 ps | **-1059 ps** | runs/placement.rst |
| cre_slice routed setup and hold, SS, TT, FF (flow, extracted) | at least 0 | setup +21.3 ps at SS, hold +4.8 ps at FF | runs/routing.rst |
| cre_slice router violations, global-route overflow | 0 | 0, 0 | runs/routing.rst |
| cre_slice port registers from the mean clock arrival | within 30 ps | -20.8 to +9.5 ps at SS (global route) | runs/routing.rst |
| cre_slice whole sign-off | SIGNOFF PASS | **FAIL**: electrical, slack (removal in shift), structure | runs/signoff-slice.rst |
| protocol models (`make model`) | no error, under 5 min each | no error, 43 s and 27 s | doc/models.rst |
| mutants (top bench) | 26 of 30, 14 of 20 | **24 of 30**, 16 of 20 | runs/mutants.rst |
| everything else in `signoff help checks` at the top | pass | not run yet | |

Open items, with their figures in `signoff/pending` where the sign-off command judges them:

- the top's placed timing, which needs a register stage in the crossbar and the merge and
  registered heads on the beat FIFOs (runs/placement.rst);
- the top's size, 75,055 cells against the size bar of 54,000;
- six mutants in the all-module draw that change nothing seen at the ports (runs/mutants.rst);
- the deficit round-robin shares, which follow the quanta only loosely (doc/design_review.rst);
- the slice's sign-off misses (runs/signoff-slice.rst): 31 slews that the ECO stage repairs but
  whose detailed route did not finish, the reset's removal in the shift mode, which no repair
  session times yet, and the constant and unread ports;
- the top's clock tree, routing, GDS and sign-off, flat timing, the scan shift simulation and the
  kit-update ECO, none of which has run yet.

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's
`signoff` command, which is the project's sign-off; ASAP7 from the ORFS platform files under
`$FLOW_HOME/platforms/asap7`. The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs, side by side, `signoff run --only lock,design,bench` at both levels, the mutants of the
top's bench, the flow through placement of `cre_slice` with `check-floorplan` and
`signoff run --early` on the placed slice, the top's synthesis with `signoff run --early` on its
netlist, and the four-state reset check in Icarus (`make xcheck`). Other targets:

| target | what it builds |
|---|---|
| `make slice-place`, `make top-place` | synthesis, scan, floorplan and placement of each level, in `build/LEVEL/` |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco` | clock tree, global route, detailed route and the ECO on the routed database |
| `make slice-final`, `make top-final` | filled database, DEF, netlist, SPEF per corner, final timing report and GDS |
| `make slice-views` | the slice's LEF and Liberty views for the top, from the final database |
| `make slice-handoff`, `make top-handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of a level in `build/LEVEL/handoff/` |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make picture` | the layout picture above |

`build/` is the only output folder; each stage keeps its database and is redone when the content
of its inputs changes.
