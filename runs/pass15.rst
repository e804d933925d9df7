pass15: the core ring at 5 um and the hard-block antenna diodes (not completed)
===============================================================================

Run pass15 is the first layout of the flow with the core ring's two
TopMetal2 sides 5 um apart (TM2.bR) and an antenna diode beside each input of
every net that meets an SRAM or a pad (``flow/scripts/macro_diodes.tcl``).
It is ``make JOBS=8 gds-finish`` on a clean clone of commit ab5af56, with
build/ on an empty folder, started at 10:50:28. It stopped twice in the
global-route stage on faults of the new script, and after each mend (commits
6d187ee and dbacfae) the same command went on from the tree stage's
database, last at 14:37:13. It was stopped by hand at 16:02, in sign-off's
parasitics of the base variant, when the session that started it had to
end: the ECO rounds, the sealed GDS, the sign-off and the antenna check on
the GDS were not run.

What it reached
---------------

Floorplan
  The floorplan database, streamed from its DEF with the flow's layer map
  (KLayout's LEF/DEF reader, tech LEF and macro LEFs only), holds 1,734
  TopMetal2 shapes. ``make check-tm2-space GDS_CHECK=...`` on it: no marker.
  The same on the floorplan database of the flow before the ring change
  (commit b617f49, built in another clone of this session): four markers,
  at (344.00, 1716.12), (1714.80, 346.88), (3085.60, 1716.12) and (1714.80,
  3085.36), each a 4.00 um space along a whole side of the ring.

Global route (log 5_1_grt.log)
  The router's antenna repair of the stage inserted 316, 22 and 2 diodes.
  After the repairs, ``macro_diodes`` added 4,782 diodes; 164 lie over 15 um
  from the point chosen for a pin they serve, the farthest 209.3 um, beside
  the north pads whose stretch of core edge an SRAM's halo takes. Detailed
  placement legalized all 76,677 cells. The global route before the diodes
  has no overflow on any layer (Metal2 28.35%, Metal3 24.76%, Metal4 12.72%,
  Metal5 8.32% used).

Detailed route (log 5_2_route.tmp.log)
  The first detailed routing went from 22,218 violations to 0 in five
  iterations. The router's antenna check then found 31 violations in its
  LEF view and inserted 71 diodes, and the second routing began at 638
  violations.
  The router's next antenna check found 1 violation and inserted 4
  diodes; the routing after it ended at 0 violations. The base variant's
  report stage wrote 6_final.gds.

Base GDS (6_final.gds, unsealed and without fill)
  ``scripts/check_tm2_wide_space.sh`` on it: no TM2.bR marker (9 s). The
  ECO rounds do not touch TopMetal2; the seal ring and fill, which add to
  it, were not run, so TM2.bR stays open until the sealed GDS is checked.
