# Report of the signed-off block: routed picture, worst paths at each corner

source flow/liberty.tcl
open_routed_stage $::env(REPORT_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
read_sdc $::env(SDC_FILE)
set out $::env(REPORT_DIR)

# Worst paths
# The SDC is read again with the parasitics in, since the port budgets count from the mean
# clock arrival of the extracted tree.
tee -file $out/timing.rpt {corner_summary "Signed-off block, flow extraction"}
tee -append -file $out/timing.rpt {report_checks -path_delay max -scenes SS -group_path_count 10 -format end}
tee -append -file $out/timing.rpt {report_checks -path_delay min -scenes FF -group_path_count 10 -format end}

# Picture
# Signal and supply wires are left out, so that macros, cells and the clock tree's wires show.
save_image -resolution 0.2 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true} \
  $out/routed.png
