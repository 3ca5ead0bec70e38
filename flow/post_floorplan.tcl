# Every flop becomes its kit scan twin with SCD and SCE left open. This must happen before the grid exists,
# because scan_replace fails on a database with a grid. scan_stitch.tcl joins the chains by place.
scan_replace
