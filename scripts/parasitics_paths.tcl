# Worst endpoints and their paths on one set of parasitics, for comparing an estimate with extraction
# Usage: SDC_FILE=constraints/dir_slice_func.sdc NUM_THREADS=4 ODB=build/pnr/6_final.odb \
#   SPEF=build/pnr/6_final.spef OUT=build/rc/extracted openroad -exit -no_init scripts/parasitics_paths.tcl
# Then: python3 scripts/parasitics_compare.py ESTIMATE_OUT EXTRACTED_OUT build/pnr/6_final.spef
# Without SPEF the global route of ODB is estimated with the flow's wire RC. With ENDPOINTS (the
# endpoints.tsv of another run) the same endpoints and startpoints are reported.

source flow/liberty.tcl
set odb $::env(ODB)
set out $::env(OUT)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set spread_count [expr {[info exists ::env(SPREAD_COUNT)] ? $::env(SPREAD_COUNT) : 100000}]
foreach file [list $odb {*}[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}] \
    {*}[expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : ""}]] {
  if {![file readable $file]} {
    error "parasitics_paths: cannot read $file"
  }
}
file mkdir $out

# Session
set_thread_count $::env(NUM_THREADS)
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_corners
set_flow_wire_rc

# Parasitics
# The SDC is read after them, so that the port budgets count from this view's clock arrivals.
if {[info exists ::env(SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
tee -quiet -file $out/summary.txt {corner_summary "View"}

# Endpoints
# Hold is taken at FF and setup at SS, the corners at which each binds.
proc endpoint_name {path_end} {
  return [get_full_name [$path_end pin]]
}

proc startpoint_name {path_end} {
  set start [[$path_end path] start_path]
  if {$start eq "NULL"} {
    return ""
  }
  return [get_full_name [$start pin]]
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

set checks {min FF max SS}
set listed [dict create min {} max {}]
if {[info exists ::env(ENDPOINTS)]} {
  set file [open $::env(ENDPOINTS)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign [split $line \t] delay corner endpoint startpoint
    if {![dict exists $listed $delay] || $startpoint eq ""} {
      error "parasitics_paths: unreadable line in $::env(ENDPOINTS): $line"
    }
    dict lappend listed $delay [list $endpoint $startpoint]
  }
  close $file
}

set endpoint_file [open $out/endpoints.tsv w]
puts $endpoint_file "# delay\tcorner\tendpoint\tstartpoint\tslack_ps"
set spread_file [open $out/spread.tsv w]
puts $spread_file "# delay\tcorner\tendpoint\tstartpoint\tslack_ps\tarrival_ps\trequired_ps\tlaunch_clock_ps\tcapture_clock_ps"
set path_nets {}
file delete $out/paths.rpt
foreach {delay corner} $checks {
  if {[dict get $listed $delay] eq ""} {
    set path_ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
      -group_path_count $count -endpoint_path_count 1]
    set pairs {}
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
      lappend pairs [list [endpoint_name $path_end] [startpoint_name $path_end]]
    }
  } else {
    set pairs [dict get $listed $delay]
  }
  foreach pair $pairs {
    lassign $pair endpoint startpoint
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner \
      -from [endpoint_object $startpoint] -to [endpoint_object $endpoint]] 0]
    if {$path_end eq ""} {
      error "parasitics_paths: no path from $startpoint to $endpoint"
    }
    puts $endpoint_file [format "%s\t%s\t%s\t%s\t%.2f" $delay $corner $endpoint $startpoint \
      [expr {[$path_end slack] * 1e12}]]
    set capture_path [$path_end target_clk_path]
    set capture_pins [expr {$capture_path eq "NULL" || $capture_path eq "" ? {} : [$capture_path pins]}]
    foreach pin [concat [[$path_end path] pins] $capture_pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          lappend path_nets [get_full_name $net]
        }
      }
    }
    tee -quiet -append -file $out/paths.rpt [list report_checks -path_delay $delay -scenes $corner \
      -from [endpoint_object $startpoint] -to [endpoint_object $endpoint] \
      -format full_clock_expanded -fields {cap slew net input_pins} -digits 3]
  }

  # Slack of many endpoints, for the spread between two views
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
      -group_path_count $spread_count -endpoint_path_count 1] {
    puts $spread_file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $delay $corner \
      [endpoint_name $path_end] [startpoint_name $path_end] \
      [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
      [expr {[$path_end data_required_time] * 1e12}] [expr {[$path_end source_clk_latency] * 1e12}] \
      [expr {[$path_end target_clk_delay] * 1e12}]]
  }
}
close $endpoint_file
close $spread_file

# Wire length by layer of the nets on the listed paths
# The estimate has only the global route, the extracted view only the detailed one.
set route [expr {[info exists ::env(SPEF)] ? "-detailed_route" : "-global_route"}]
tee -quiet -file $out/wire_length.txt [list report_wire_length -net [get_nets [lsort -unique $path_nets]] $route -verbose]
puts "parasitics_paths: [llength [dict get $listed min]] listed hold and [llength [dict get $listed max]] listed setup endpoints, written to $out"
