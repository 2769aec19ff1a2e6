# Eucalyptus-CRE

Eucalyptus-CRE is the multi-tenant collective reduction engine of one pipeline half of the fabric
switch, built in ASAP7 for a 943 ps core clock (1.06 GHz). Ingress sends 64-byte FP32 or BF16
contributions tagged with a slot handle that the engine granted; the engine adds the contributions
of one chunk in on-chip SRAM and sends the sum to egress when the last participant has arrived.
The top level `cre_top` holds the scheduler, the slot allocator, the contribution lookup, the
crossbar and the merge. The partition `cre_slice`, hardened once and placed four times, holds the
slot banks, the read-modify-write pipeline with its FP32 adder lanes and the lazy scrubber.

![cre_slice routed](doc/images/cre_slice_route.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan, floorplan,
clocking and the derivation of sizes and margins), `interface.rst` (ports, registers, formats and
the outcome wherever requests meet), `integration.rst`, `design_review.rst` and `models.rst`.

## Status

The design is **not signed off**. Both levels are routed and have GDS; the top's is a first,
dirty pass. Figures come from the commit or run named in each row, all at or before commit
`42882e0`; the records are in `runs/` (`runs/runs.rst` has a row for each run).

**RTL freeze.** The RTL is frozen at commit `ec75bd5`. From there on an RTL change needs a reason
from a report, a review row or a failing test, named in its commit.

Closed:

- Full-size RTL of both levels, its testbench, the protocol models, the reference model, the
  mutants and coverage in CI.
- `cre_slice` from RTL to GDS and hand-off views (route-3, rebuilt from `f746159` with equal
  views): clock tree, global and detailed route with no router violations, ECO stage with
  nothing left to repair, final timing met at every corner, GDS, and LEF and Liberty views
  written one corner a session. Its whole sign-off (signoff-slice-4) passes 26 checks in both
  modes at every corner; only the mutant score is open.
- `cre_top` placed within the placement target: place-11, +42.3 ps at SS, TNS 0, and place-15 on
  the frozen RTL at `96f65c9`, +42.3 ps, TNS 0.
- `cre_top` first pass to GDS (route-1-top, runs/top-route.rst): one clock tree in each strip
  (skew 74.7 ps after the tree stage against 147.5 ps for one tree over the die), global route
  with 1,401 overflow (12,910 before), none over the slices; detailed route stopped after
  iteration 1 as the first pass's settings ask, final database and GDS. Its sign-off has been run
  in both modes (see Open for its result), and so have flat timing, the port-register skew and the
  scan shift.

Open:

- `cre_top` routing and timing: 22,339 router violations are left (18,000 of them in the south
  strip between x = 200 and 300 um, under the scheduler's request stage, where the global route's
  overflow was); the ECO stage was not run on them (`ECO_cre_top ?= 0`). Final timing at SS:
  setup -120.8 ps (TNS -5.36 ns), hold -72.2 ps; FF hold -42.7 ps. Flat timing across the
  hierarchy, func SS: setup -207.0 ps, hold -113.0 ps. Port registers at SS: south edge up to
  +163.4 ps and north edge down to -70.8 ps from the tree's mean. The scheduler's crowding needs
  room that the 1.4 to 1 outline with 12 um channels does not give at this size.
- `cre_top` sign-off (signoff-top-2, runs/signoff-top.rst): SIGNOFF FAIL, not signed off. 16
  checks pass: lock, design, bench, coverage, equiv, rtl, grid, placement, macros, power
  (138.84 mW), parasitics, corners, sdc, constrained, exceptions, goals. Levels is open while the
  slice's own run is open (mutants). Open or failed, each with a pending row: lvs (496 shorts),
  drc, routing (4 of 41 items), electrical (259 pins over the slew limit at SS), slack (setup -111.3 ps, hold -64.4 ps
  in func; hold -647.8 ps in shift on the APB-to-core registers), clocks (port registers up to
  157.8 ps from the mean), ir (VSS 17.9%, not examined), gatesim (the models test's abort sweeps
  land on other cycles in the gate-level run), mutants and size. Structure and crossings failed
  on the configuration (allowed constant outputs not listed, crossing entries not in the
  netlist's names); both were mended and pass when run again alone on the same layout.
- The top's size, 84,891 cells against the size bar of 54,000 (pending row `cre_top:size`),
  2.4 times the planned 36,000, which the strips of the 1.4 to 1 outline were sized for.
- Mutants: 24 of 30 at the top and 23 of 30 in the slice's draw against 85% (pending rows,
  runs/mutants.rst); the survivors change nothing seen at the ports.
- The kit-update ECO.

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels (`signoff --only lock,design,bench`) | pass | PASS, 14 of 14 items (top), 12 of 12 (slice) | CI in a clean clone at `96f65c9`, 13 min 23 s |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.9987 (1.9973 for the block at 2 lanes) | runs/signoff.csv, signoff-slice-4 |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.496 (0.992 for the block) | runs/signoff.csv |
| grant latency | at most 4 cycles | 3 cycles | runs/signoff.csv |
| tenant shares on a saturated slice (quanta 1 to 3) | 3 to 1 within 10% | 3.085 to 1 | runs/signoff.csv |
| line and branch coverage | at least 90% each | slice 99.36% and 98.86% | slice sign-off of route-3 |
| mutants (top bench) | 85% of 30, 70% of 20 | **24 of 30**, 16 of 20 | runs/mutants.rst, pending |
| adder lanes per slice | 2 or 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,116 | synthesis, route-3 |
| cre_top cells (slices excluded) | about 18,000; size bar 54,000 | **84,891**, over | synthesis at `ec75bd5` |
| SLVT share | at most 32% | slice 12.2% synthesis, 6.21% final; top 10.5% synthesis, 4.92% final (route-1-top) | runs/targets.rst, runs/top-route.rst |
| banned-class cells (AOI/OAI 5+, FA, MAJ) | counted | slice 12 + 0 + 79; top 56 + 0 + 411 (synthesis) | `make report-LEVEL` |
| cre_slice outline | 2.4 tall to 1 wide at 54% | 89.424 x 211.68 um (2.37 to 1), 54.05% at the start | runs/placement.rst |
| cre_top outline | 1.4 wide to 1 tall | 416.448 x 298.08 um (1.40 to 1) | runs/placement.rst |
| cre_slice routed (route-3) | no violations, timing met | 0 router violations, DRC 0; SS setup +20.4 ps, FF hold +3.4 ps | runs/routing.rst |
| cre_slice utilization, fillers excluded | about 54% at the start | 58.8% final | runs/routing.rst |
| cre_slice clock tree | skew, port registers near the mean | 38.6 ps skew, 283 ps latency at SS; port registers within 12.9 ps | runs/routing.rst |
| cre_slice power, IR drop | IR at most 1.0% | 27.8 mW at TT; 0.511% (3.6 mV) | slice sign-off of route-3 |
| cre_top placed setup WNS at SS | at least -47 ps | +42.3 ps, TNS 0 (place-11; place-15 on the frozen RTL the same) | runs/placement.rst, runs/top-route.rst |
| cre_top routed (route-1-top, first pass) | no violations, timing met | **22,339** router violations; SS setup **-120.8 ps** (TNS -5.36 ns), hold **-72.2 ps**; FF hold -42.7 ps | runs/top-route.rst |
| cre_top global route (grt-2-top) | no overflow | **1,401** overflow, all in the south strip (12,910 with one tree over the die) | runs/top-route.rst |
| cre_top clock tree | skew, port registers near the mean | 74.7 ps skew, 776 ps mean latency at SS after the tree stage; routed, port registers **-70.8 to +163.4 ps** from the mean at SS | runs/top-route.rst |
| cre_top utilization, slices excluded | at most 70% | 41.25% final (cells and SRAMs over the core less the slices) | runs/top-route.rst |
| flat timing across the hierarchy (route-1-top) | met in both modes | func SS setup **-207.0 ps**, hold **-113.0 ps**; shift SS hold **-518.0 ps** | runs/top-route.rst |
| scan shift, both levels | every chain shifts | top 20 chains, 5,333 shift cycles: PASS (route-1-top) | runs/top-route.rst |

Open items with a figure that sign-off judges stand in `signoff/pending`, each with its cause.
The slice's figures are those of signoff-slice-4 (`runs/signoff.csv`, `runs/signoff-slice.rst`).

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
| `make signoff` | both levels from the RTL to GDS and hand-off views, `signoff run` on each level (the slice first), then `make targets`; fails when any step fails |
| `make power-sources` | the M9 feed points of the top's sign-off configuration, written from the floorplan |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make picture` | the layout pictures and the top's congestion map in `doc/images/` |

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
of its inputs changes. Each stage's thread count is pinned in the Makefile (`THREADS_LEVEL`,
`THREADS_LEVEL_STAGE`) at the count its database was built with, eight for the slice and the
top's clock tree onward, four for the top's floorplan and placement, since a stage repeats
exactly only at the same thread count.

Only `SIGNOFF PASS` from `signoff run` is a sign-off. `--only` and `--early` runs, and this
project's own target scripts, stand beside it and never for it.
