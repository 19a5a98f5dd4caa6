# Synthesis to the ASAP7 slow corner, run from the project root as yosys -c
# DESIGN_JSON names the block's design file and SYNTH_DIR its output folder.
yosys -import
package require json

set out $::env(SYNTH_DIR)
file mkdir $out
set ::env(TMPDIR) /tmp

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
foreach clock [dict get $design clocks] {
  if {[dict get $clock port] eq "core_clk"} {
    set period_ps [expr {round([dict get $clock period_ns] * 1000)}]
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Merged slow-corner Liberty
# LVT comes first, so flops, ties and port buffers are LVT. SLVT is left to timing repair.
set vt_tags {L R}
set merged $out/asap7_ss_lvt_rvt.lib
set header ""
set templates ""
set cells ""
foreach tag $vt_tags {
  foreach group {AO_${tag}VT_SS_nldm_211120.lib.gz INVBUF_${tag}VT_SS_nldm_220122.lib.gz
                 OA_${tag}VT_SS_nldm_211120.lib.gz SIMPLE_${tag}VT_SS_nldm_211120.lib.gz
                 SEQ_${tag}VT_SS_nldm_220123.lib} {
    set path $lib_dir/asap7sc7p5t_[subst $group]
    set handle [open $path rb]
    if {[file extension $path] eq ".gz"} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle

    # Header of the first file, templates that it lacks from the others, then every cell
    set first_cell [lindex [regexp -inline -indices {\n  cell \(} $text] 0 0]
    set last_brace [string last "\}" $text]
    set library_header [string range $text 0 [expr {$first_cell - 1}]]
    if {$header eq ""} {
      regsub {library \(\w+\)} $library_header "library (asap7_ss_lvt_rvt)" header
    }
    foreach {block kind name} [regexp -all -inline {\n  (lu_table_template|power_lut_template) \((\w+)\) \{[^\}]*\}} $library_header] {
      if {![string match "*($name) \{*" $header$templates]} {
        append templates $block
      }
    }
    append cells [string range $text $first_cell [expr {$last_brace - 1}]]
  }
}
set handle [open $merged w]
puts $handle $header$templates$cells\}
close $handle

# Cells kept out of mapping
# DFFHQx4 has no scan twin, and the platform bars the fractional sizes for congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set flop_dont_use_args $dont_use_args
foreach tag [lrange $vt_tags 1 end] {
  lappend flop_dont_use_args -dont_use *_ASAP7_75t_$tag
}
set first_tag [lindex $vt_tags 0]

# Cells and macros as black boxes
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]
read_liberty -lib $merged
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# RTL
read_slang --top $top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# Generic synthesis, flat
# A flop's output wire is marked before the first clean-up, so that each register keeps the name
# it has in its own module rather than that of a port it drives.
yosys proc
flatten
setattr -set register_output 1 t:*dff* %x:+\[Q\] w:* %i
# The parity-injection arms stay nets of their own. ABC otherwise folds the register file's bank
# decode into every bank's parity logic, and at eight banks that path crossed the die twice.
setattr -set keep 1 w:*inject_arm
synth -top $top -run coarse:fine
synth -top $top -run fine:check -noabc
chformal -remove
opt_clean -purge

# Register names
# Each flop takes the name of the register bit it drives, so equivalence pairs registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
dfflibmap -liberty $merged {*}$flop_dont_use_args
opt

# Logic
# An empty adder map: adders go through ABC as plain gates rather than FAx1 and HAxp5.
# ABC counts no clock-to-output, setup, uncertainty, derate or wire, so it aims at three quarters
# of the core period rather than the whole.
set abc_target_ps [expr {round($period_ps * 0.75)}]

# Drive and load at ABC's boundaries, about four buffer inputs
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $handle "set_load 3.9"
close $handle

abc -D $abc_target_ps -liberty $merged -constr $constraints {*}$dont_use_args
opt_clean -purge

# Ties and port buffers
hilomap -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y
opt_clean -purge
check -assert -mapped

# Netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

set stat_args [list -liberty $merged]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_args

# Cell counts and areas
# Buffers and ties are counted apart, as sign-off's logic_cells leaves them out.
set areas {}
foreach {name libs} [list cells [list -liberty $merged] all $stat_args] {
  tee -q -o $out/stat_$name.json stat -json {*}$libs
  set handle [open $out/stat_$name.json]
  dict set areas $name [dict get [json::json2dict [read $handle]] modules \\$top area]
  close $handle
}
set count_all [llength [tee -q -s result.string select -list t:*]]
set count_buffers [llength [tee -q -s result.string select -list t:BUF*]]
set count_ties [llength [tee -q -s result.string select -list t:TIE*]]
set count_flops [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]
set count_gates [llength [tee -q -s result.string select -list t:ICG*]]
set count_macros [llength [tee -q -s result.string select -list t:fake*]]
set handle [open $out/cells.txt w]
puts $handle [format "%-36s %10d" "cells, macros included" $count_all]
puts $handle [format "%-36s %10d" "logic cells (no buffers or ties)" [expr {$count_all - $count_buffers - $count_ties}]]
puts $handle [format "%-36s %10d" "buffers" $count_buffers]
puts $handle [format "%-36s %10d" "tie cells" $count_ties]
puts $handle [format "%-36s %10d" "flops" $count_flops]
puts $handle [format "%-36s %10d" "clock gates" $count_gates]
puts $handle [format "%-36s %10d" "macros" $count_macros]
puts $handle [format "%-36s %10.1f" "standard cell area (um2)" [dict get $areas cells]]
puts $handle [format "%-36s %10.1f" "macro area (um2)" [expr {[dict get $areas all] - [dict get $areas cells]}]]
close $handle
