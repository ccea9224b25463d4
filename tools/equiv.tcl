# Equivalence of a synthesized netlist with its RTL

# Take the options as key and value pairs
foreach {key value} $argv {
    dict lappend option [string trimleft $key -] $value
}
set top [dict get $option top]

# Work in the real folder, because the checker refuses a path through a link
set folder [file normalize [dict get $option folder]]
file mkdir $folder
set inputs [file join $folder in]
file delete -force $inputs [file join $folder result.txt]
file mkdir $inputs
puts "equiv: $top in $folder"

# Gather the slow-corner libraries
set cell_dir [file join [dict get $option platform] lib NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob [file join $cell_dir asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]]
    }
}
if {[dict exists $option macro]} {
    foreach macro [dict get $option macro] {
        lappend libraries [file join $cell_dir $macro.lib]
    }
}

# Copy the netlist and the synthesis stages one folder below
set remove_ports {}
if {[dict exists $option remove_port]} {
    set remove_ports [dict get $option remove_port]
}
set source [open [dict get $option netlist]]
set netlist [read $source]
close $source
file copy [dict get $option stages] [file join $inputs stages]

# Take each removed output off the netlist's top, keeping its net as a wire
foreach port $remove_ports {
    set header [string cat {\mmodule\s+} $top {\s*\(([^;]*)\);}]
    if {![regexp -indices $header $netlist -> ports]} {
        error "equiv: the netlist has no module $top"
    }
    set names [lmap name [split [string range $netlist {*}$ports] ,] {string trim $name}]
    if {$port ni $names} {
        error "equiv: $top has no port $port"
    }
    set names [lsearch -all -inline -not -exact $names $port]
    set netlist [string replace $netlist {*}$ports [join $names ",\n    "]]
    set declaration [string cat {\moutput(\s+\[[^]]*\])?\s+} $port {\s*;}]
    if {![regsub $declaration $netlist "wire\\1 $port;" netlist]} {
        error "equiv: the netlist declares no output $port"
    }
    puts "equiv: $port taken off the netlist"
}
set copy [open [file join $inputs net.v] w]
puts -nonewline $copy $netlist
close $copy

# Write the reference of the RTL
set files {}
foreach line [split [string trim [read [open [dict get $option files]]]] \n] {
    lappend files [file normalize [string trim $line]]
}
set words [list gatesyn ref --top $top -o [file join $inputs ref.v] --findings [file join $inputs ref.findings]]
foreach library $libraries {
    lappend words --lib $library
}
foreach port $remove_ports {
    lappend words --remove-port $port
}
puts "equiv: writing the reference"
exec {*}$words {*}$files > [file join $folder reference.log] 2>@1

# Let an x of the RTL take any value only where the reference reports one
set golden_x free
foreach line [split [read [open [file join $inputs ref.findings]]] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equiv: the reference holds $line"
        set golden_x dont_care
    }
}

# Write the job
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set constants {}
if {[dict exists $option constant]} {
    foreach pair [dict get $option constant] {
        lappend constants [string map {= {: }} $pair]
    }
}
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted [dict get $option clock]]"
if {[llength $constants]} {
    puts $job "constants: \{[join $constants {, }]\}"
}
if {[llength [dict get $option clock]] > 1} {
    puts $job "control_rule: off"
}
puts $job {hints: ['in/stages']}
puts $job "threads: [dict get $option threads]"
puts $job "budget_wall_s: [dict get $option wall]"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job

# Run the check, which passes only on exit 0
puts "equiv: checking, at most [dict get $option wall] s"
cd $folder
set status [catch {exec [dict get $option checker] --config job.yaml > run.log 2>@1} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
}
set verdict "no verdict"
foreach line [split [read [open run.log]] \n] {
    if {[string match *Verdict:* $line]} {
        set verdict [regsub {^.*Verdict: } $line {}]
    }
}
puts "equiv: $verdict"
if {$code ne "0"} {
    puts "equiv: $top is not proved (exit $code), see $folder/run.log"
    exit 1
}
set result [open result.txt w]
puts $result $verdict
close $result
