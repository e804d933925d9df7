# TM2.bR on a GDS: the space beside a TopMetal2 line wider than 5.0 um, over a
# parallel run of more than 50.0 um, is at least 5.0 um (the kit's layout rules,
# TopMetal2). The kit's rule deck writes this as a separation between TopMetal2
# and its own wide part, which finds nothing where the two overlap: on the
# probe layout tm2_bad.gds (scripts/write_probe_gds.py), two 10 um lines 4 um
# apart over 100 um, it gives no marker. Here every TopMetal2 space under
# 5.0 um over a run of more than 50.0 um is taken, and kept where one of its
# two edges lies on a line part over 5.0 um wide.
#
#   klayout -b -r scripts/check_tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB
source($input, $topcell)
report("TM2.bR, wide TopMetal2 space", $report)
deep
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
pairs.interacting(wide).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
