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

The design is **not signed off**. Figures come from the commit or run named in each row; the
records are in `runs/`.

**RTL freeze.** The RTL is frozen at commit `ec75bd5`. From there on an RTL change needs a reason
from a report, a review row or a failing test, named in its commit.

Closed:

- Full-size RTL of both levels, its testbench, the protocol models, the reference model, the
  mutants and coverage in CI.
- `cre_slice` from RTL to GDS and hand-off views (route-3): clock tree, global and detailed
  route with no router violations, ECO stage with nothing left to repair, final timing met at
  every corner, GDS, LEF and Liberty views written one corner a session.
- `cre_top` placed within the placement target (place-11, +42.3 ps at SS, TNS 0).

Open:

- `cre_top` routing, GDS and sign-off: see the top's rows below and runs/top-route.rst.
- The whole sign-off of `cre_slice` has a pending row for mutants; its last full run is
  recorded in runs/signoff-slice.rst.
- The top's size, 85,612 cells against the size bar of 54,000 (pending row `cre_top:size`).
- Six mutants in the all-module draw that change nothing seen at the ports, and the slice's
  mutants (pending rows, runs/mutants.rst).
- The kit-update ECO.

TOP_STATUS_TABLE

Open items with a figure that sign-off judges stand in `signoff/pending`, each with its cause.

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
