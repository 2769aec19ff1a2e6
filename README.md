# Eucalyptus-CRE

Eucalyptus-CRE is the multi-tenant collective reduction engine of one pipeline half of the fabric
switch, built in ASAP7 for a 943 ps core clock (1.06 GHz). Ingress sends 64-byte FP32 or BF16
contributions tagged with a slot handle that the engine granted; the engine adds the contributions
of one chunk in on-chip SRAM and sends the sum to egress when the last participant has arrived.
The top level `cre_top` holds the scheduler, the slot allocator, the contribution lookup, the
crossbar and the merge. The partition `cre_slice`, hardened once and placed four times, holds the
slot banks, the read-modify-write pipeline with its FP32 adder lanes and the lazy scrubber.

![cre_slice after placement](doc/images/cre_slice_place.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan, floorplan,
clocking and the derivation of sizes and margins), `interface.rst` (ports, registers, formats and
the outcome wherever requests meet), `integration.rst`, `design_review.rst` and `models.rst`.

## Status

The design is **not signed off**. The RTL is complete at full size and passes its testbench at
both levels. The slice has been taken through clock tree, routing and its ECO stage; the top is
placed. The top's clock tree and routing, the GDS of both levels, the hand-off views from the
routed slice and the whole sign-off runs are not done yet, and the RTL is not frozen. Figures
come from the commit or run named in each row.

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels (`signoff --only lock,design,bench`) | pass | PASS, 14 of 14 items (top), 12 of 12 (slice) | `1c3fead`; CI at `71f8961` |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.9987 (1.9973 for the block at 2 lanes) | bench `+test=workload`, `1c3fead` |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.496 (0.992 for the block) | bench `+test=workload`, `1c3fead` |
| grant latency | at most 4 cycles | 3 cycles | bench `+test=workload`, `1c3fead` |
| tenant shares on a saturated slice (quanta 1 to 3) | 3 to 1 within 10% | 3.085 to 1 | bench `+test=review`, `1c3fead` |
| line and branch coverage (`signoff --only coverage`) | at least 90% each | 98.54% lines, 97.80% branches | runs/coverage.rst, `e927b08` |
| adder lanes per slice | 2 or 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,116 | synthesis at `1d65b5e` |
| cre_top cells (slices excluded) | about 18,000; size bar 54,000 | 85,299 (11.6% SLVT), **over** | synthesis at `c850fcd` |
| SLVT share per level | at most 32% | slice 13.7%, top 11.6% (synthesis) | runs/targets.rst, `c850fcd` |
| banned-class cells (AOI/OAI 5+, FA, MAJ) | counted | top 42 + 0 + 430 | synthesis at `c850fcd` |
| cre_slice placed setup WNS at SS, 5% OCV, 28 ps | at least -47 ps | +77.6 ps, 54% utilization | runs/placement.rst |
| cre_top placed setup WNS at SS | at least -47 ps | **-49.5 ps** (place-7, `c850fcd`) | runs/placement.rst |
| cre_slice routed | no DRC, timing met | 0 router violations, SS setup +17.4 ps, FF hold -1.0 ps before the ECO stage | runs/routing.rst |
| protocol models (`make model`) | no error, under 5 min each | no error, 101 s and 41 s | doc/models.rst |
| mutants (top bench) | 26 of 30, 14 of 20 | **24 of 30**, 16 of 20 | runs/mutants.rst, `1c3fead` |
| scan shift, every chain of both levels | pass | pass on the placed netlists | runs/targets.rst |
| full sign-off of cre_slice (routed database of route-1, before the ECO) | SIGNOFF PASS | **FAIL**: 22 checks pass, electrical, slack, structure, mutants and record fail | runs/signoff-slice.rst |
| everything else in `signoff help checks` | pass | not run yet | |

Open items, with their figures in `signoff/pending` where the sign-off command judges them:

- the top's placed timing, -49.5 ps against -47 ps: the tenant read multiplexer of the
  configuration reads (-49.5 ps) and the end of top scan chain 3 at `scan_out[3]` in the
  functional mode (-35.4 ps), see runs/placement.rst;
- the top's size, 85,299 cells against the size bar of 54,000;
- six mutants in the all-module draw that change nothing seen at the ports (runs/mutants.rst);
- the deficit round-robin keeps deficits for the whole engine, and a tenant granted less than once
  every 1024 cycles leaves the active set (doc/specification.rst);
- the top's clock tree and routing, the GDS of both levels, the slice's views from its routed
  database, the whole sign-off runs at both levels and modes, flat timing on routed netlists,
  power and IR drop, the RTL freeze and the kit-update ECO.

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's
`signoff` command, which is the project's sign-off; ASAP7 from the ORFS platform files under
`$FLOW_HOME/platforms/asap7`. The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs, side by side, `signoff run --only lock,design,bench` at both levels, the mutants of the
top's bench, the flow through placement of `cre_slice` with `check-floorplan` and
`signoff run --early` on the placed slice, the top's synthesis with `signoff run --early` on its
netlist, the sign-off's coverage check of the top's bench, and the four-state reset check in
Icarus (`make xcheck`). Other targets:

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

The targets that sign-off does not measure have scripts of their own, which write their reports
to `build/LEVEL/targets/` and fail on a missed target or an input they cannot read. `STAGE`
names the database and netlist judged (`6_final` by default, `3_place` until the flow gets
there), and `ODB_LEVEL`, `NETLIST_LEVEL` and `SPEF_LEVEL` can name others (runs/targets.rst).

| target | what it checks |
|---|---|
| `make report-LEVEL` | utilization, SLVT share and banned-class cells (`BANNED=zero` after the kit update), port-register skew by edge |
| `make grant-latency` | the workload run's grant latency, at most 4 cycles |
| `make scan-shift` | a pattern shifted through every chain of both levels' netlists |
| `make flat-timing` | setup and hold of both levels' netlists together, per mode and corner |
| `make targets` | all of the above |

`build/` is the only output folder; each stage keeps its database and is redone when the content
of its inputs changes.
