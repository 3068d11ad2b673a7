# Revision 2 ECO

Revision 2 was an ECO on the final layout of release 1.0. It added STATUS bit 5
and was released as 1.1 and 1.2. Revision 3 is implemented again from RTL, so
its layout needs none of these files, and neither the Makefile nor CI reads
them. They are kept here unchanged from commit `d8ccdc1`, release 1.2, and run
in a checkout of that commit, where `make eco1` builds revision 2 from the
release 1.0 layout and `make release` signs off both revisions
(runs/eco1.rst).

| File here | Path at `d8ccdc1` | Contents |
|---|---|---|
| `revision2/revision2.patch` | `eco/revision2.patch` | the RTL and bench change of revision 2 |
| `revision2/design.json` | `eco/design.json` | the design description of the patched RTL for sign-off |
| `revision2/eco1.tcl` | `flow/eco1.tcl` | the layout change on the release 1.0 database |
| `revision2/eco1_check_short.sh` | `scripts/eco1_check_short.sh` | the router rule check around the new routes |
| `revision2/eco1_check_short.tcl` | `scripts/eco1_check_short.tcl` | its OpenROAD session |
| `revision2/bonobo_idx_eco1.toml` | `signoff/bonobo_idx_eco1.toml` | the sign-off configuration of revision 2 |
