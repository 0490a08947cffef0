# ------------------------------------------------------------------------------
# openroad.tcl
# Kit, corners and design loading for OpenROAD stages
# ------------------------------------------------------------------------------

source flow/asap7.tcl
source $platform_dir/liberty_suppressions.tcl

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_THREADS)

# Hardened partitions seen from the top: the LEF and one Liberty per corner
# of each routed block
set hard_blocks $::env(HARD_BLOCKS)
proc block_view {block kind} {
    set suffix [dict get {lef .lef slow _ss.lib typical _tt.lib fast _ff.lib} $kind]
    return $::env(BLOCK_DIR)/$block/views/$block$suffix
}

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs hard_blocks
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    foreach block $hard_blocks {
        read_lef [block_view $block lef]
    }
}

# One corner per session unless more are named. The cell libraries go first,
# so the session's units are ps and fF.
proc read_timing {corners} {
    global macro_libs hard_blocks
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS typical TT fast FF} $corner]
        foreach file [concat [liberty_files $kit_corner] $macro_libs] {
            read_liberty -corner $corner $file
        }
        foreach block $hard_blocks {
            read_liberty -corner $corner [block_view $block $corner]
        }
    }
}

# An unmatched object or any other warning while reading the constraints
# stops the stage, since the constraint would otherwise be lost silently
proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            error "constraints $file: $line"
        }
    }
    puts "read $file"
    if {$::design eq "tps_top"} { port_hold_margin }
}

# Flat timing counts the top's input budgets from the mean arrival over the
# registers of the whole hierarchy, which at FF lies before the top's own:
# on run S6 its hold at the input registers read -4.2 ps where sign-off of
# the top read +0.02 ps. The flow alone therefore gives every input port 8
# ps less minimum delay behind clk_core. The register-port inputs of clk_csr
# take 16 ps, since that clock reaches its registers through two gated
# branches that stood 18.6 ps apart at FF in run S7, and the budgets'
# reference register, the one nearest the mean arrival, moved between them
# from stage to stage: csr_addr[2] then missed hold by 7 fs at sign-off.
# Sign-off reads the constraints as written.
#
# The margin sits on the port delays alone. Up to run S9 it was a pin-level
# set_clock_uncertainty -hold on the 680 registers behind the ports, which
# also charged their scan and internal paths, and which replaced the clock's
# setup uncertainty at those pins with zero.
set port_hold_extra {clk_core 8 clk_csr 16}
proc port_hold_margin {} {
    if {![llength $::port_hold_extra]} return
    set ports {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input"} continue
        if {[string match clk_* $name] || $name in {rst_core_n rst_csr_n scan_mode scan_en}} continue
        dict lappend ports [expr {[string match csr_* $name] ? "clk_csr" : "clk_core"}] $port
    }
    set report {}
    dict for {clock members} $ports {
        set extra [dict get $::port_hold_extra $clock]
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] -add_delay $members
        lappend report "[llength $members] $clock ports at -$extra ps"
    }
    puts "port hold margin: [join $report {, }]"
}

# Clock wires are estimated on the layer that carries them, which has a
# fraction of the resistance of the platform's average (51 ohm/um). The
# slice's clocks run on M4 and M5. The top's long trunks run on M6 and M7:
# estimated on M5 in run S4, the top's registers sat about 84 ps (14%)
# earlier at SS after routing than at the tree (median 592 ps, routed mean
# 508 ps), the partitions' insides, whose share is fixed by their views,
# only 66 to 71 ps, and 154 top registers ended outside the clock target. Every stage sets this before it reads constraints, so that
# the port budgets' reference register is chosen on the same estimate.
proc set_wire_parasitics {} {
    global platform_dir design
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer [dict get {tps_slice M5 tps_top M6} $design]
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

# Once the tree is built, the constraints place the port budgets at the
# register nearest the mean clock arrival, chosen while they are read. Read
# before any parasitics, that choice saw ideal wires: in run S4 the top's
# reference register sat 11 ps early at FF on routed parasitics, and the
# change stage read -16.9 ps of hold where sign-off, which reads the
# constraints after extraction, read -2.5 ps. Stages after the tree name
# their parasitics ("placement" or a SPEF file), which are in place when the
# constraints are read, and are read again after them for the set_load.
proc load_stage {stage corners sdc {parasitics ""}} {
    global out_dir
    read_timing $corners
    read_db $out_dir/$stage.odb
    set_wire_parasitics
    if {$parasitics ne ""} { load_parasitics $corners $parasitics }
    read_constraints $sdc
    if {$parasitics ne ""} { load_parasitics $corners $parasitics }
    set_stage_cells
}

proc load_parasitics {corners parasitics} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
        return
    }
    if {![file exists $parasitics]} { error "no parasitics file $parasitics" }
    foreach corner $corners {
        read_spef -corner $corner $parasitics
    }
}

# Cells the repair steps may not use
proc set_stage_cells {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

# Hold repair at the top may use the kit's hold buffers, which the list of
# unused cells bars with the other weak cells. HB4xp67 gives 35 ps at FF
# for 1.4 times the area of BUFx2, which gives 14 ps. The slice keeps BUFx2.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {args} {
    if {$::design eq "tps_top"} { unset_dont_use $::hold_buffer_cells }
    repair_timing -hold {*}$args
    if {$::design eq "tps_top"} { set_dont_use $::hold_buffer_cells }
}

# Every timing endpoint constrained, every input and output delayed, and no
# unclocked register or combinational loop. An endpoint fed only from a
# hardened block's output without a timing arc is a constant inside the block
# (a tie cell), which its timing model leaves out; those are listed, not failed.
proc check_constrained {} {
    tee -variable messages -quiet {check_setup -verbose}
    set problems {}
    set constants {}
    set section ""
    foreach line [split $messages "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} {
            lappend problems $line
            continue
        }
        set name [string trim $line]
        if {$section eq "unconstrained endpoints" && [constant_from_block $name]} {
            lappend constants $name
            continue
        }
        lappend problems $line
    }
    # Headers alone remain when every listed endpoint was a block constant
    set faults [lsearch -all -inline -not -regexp $problems {^Warning: There}]
    foreach header [lsearch -all -inline -regexp $problems {^Warning: There}] {
        if {![string match "*unconstrained endpoints*" $header]} { lappend faults $header }
    }
    if {[llength $faults]} {
        error "check_setup:\n[join [lrange $problems 0 40] \n]"
    }
    if {[llength $constants]} {
        puts "endpoints fed by constant block outputs: [llength $constants]"
    }
    puts "check_setup clean"
}

proc constant_from_block {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return 0 }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {![llength $starts]} { return 0 }
    set block [ord::get_db_block]
    foreach start $starts {
        set name [get_full_name $start]
        set slash [string last / $name]
        if {$slash < 0} { return 0 }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
    }
    return 1
}

# The SPEF writer stamps the hour of writing into the header, so the date is
# written fixed to let two builds of one commit give the same file
proc write_parasitics {file} {
    write_spef $file.partial
    set source [open $file.partial]
    set target [open $file w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set dated 0
    while {!$dated && [gets $source line] >= 0} {
        if {[string match {\*DATE *} $line]} {
            set line {*DATE "00:00:00 Thursday January 1, 1970"}
            set dated 1
        }
        puts $target $line
    }
    if {!$dated} { error "no *DATE line in the header of $file" }
    fcopy $source $target
    close $source
    close $target
    file delete $file.partial
}

# The SDC writer lists the derates of library cells in an order of its own
# that changes from session to session. They are sorted within each run of
# such lines, which leaves the constraints as they were. The header lines,
# if any, go first; the digits are the writer's own option.
proc write_constraints {file digits {header {}}} {
    write_sdc -no_timestamp -digits $digits $file.partial
    set source [open $file.partial]
    set target [open $file w]
    foreach line $header { puts $target $line }
    set derates {}
    while {[gets $source line] >= 0} {
        if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
            lappend derates $line
            continue
        }
        foreach derate [lsort $derates] { puts $target $derate }
        set derates {}
        puts $target $line
    }
    foreach derate [lsort $derates] { puts $target $derate }
    close $source
    close $target
    file delete $file.partial
}

# The pin access points that the router and the resizer leave in the
# database come in an order that changes from run to run, with every other
# byte equal. They are taken out, lowest first, before the database is
# written; the next stage that routes finds them again.
proc save_stage {stage} {
    global out_dir
    set block [ord::get_db_block]
    foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
    foreach inst [$block getInsts] { $inst setPinAccessIdx -1 }
    write_db $out_dir/$stage.odb.partial
    file rename -force $out_dir/$stage.odb.partial $out_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Checks shared by the stages
# ------------------------------------------------------------------------------

# Hard macros must be placed, fixed, inside the core and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros checked: [expr {[llength $boxes] / 2}]"
}

# Every supply pin on its net, and each net a connected grid; before legal
# placement only fixed instances can reach the rails
proc check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$pin getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
            }
        }
    }
    set mode [expr {$placed ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$mode
    check_power_grid -net VSS {*}$mode
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Routing tracks and pin widths of the pin layers: offset, pitch, width
set pin_layers {
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032}
    M7 {0.016 0.064 0.032}
}

# Supply straps that pins must step past: layer -> {offset pitch span}
set pin_keep_clear {}

proc port_names {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} { lappend found $name }
        }
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Lays pins along an edge from start in steps of step (negative runs west or
# south), cycling through the layers, each pin on a track of its layer and
# clear of the straps. Returns the next free position.
proc place_pin_line {names layers edge start step} {
    global pin_layers pin_keep_clear
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_x [expr {[$die xMax] / 1000.0}]
    set die_y [expr {[$die yMax] / 1000.0}]
    set along $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $pin_layers $layer] offset pitch width
        while 1 {
            set track [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
            set clear 1
            if {[dict exists $pin_keep_clear $layer]} {
                lassign [dict get $pin_keep_clear $layer] strap_offset strap_pitch strap_span
                set phase [expr {fmod($track - $strap_offset + 1000 * $strap_pitch, $strap_pitch)}]
                set clear [expr {$phase > $strap_span + 0.1 && $phase < $strap_pitch - 0.1}]
            }
            if {$clear} break
            set along [expr {$along + ($step > 0 ? $pitch : -$pitch)}]
        }
        switch $edge {
            north { set location [list $track $die_y]; set size [list $width 0.384] }
            south { set location [list $track 0];      set size [list $width 0.384] }
            west  { set location [list 0 $track];      set size [list 0.384 $width] }
            east  { set location [list $die_x $track]; set size [list 0.384 $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$track + $step}]
        incr index
    }
    return $along
}

proc check_pins_placed {} {
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Repair stages time the scan path together with the functional paths, so
# that shift gets hold repair (the same tree and edge) and the enable's net
# gets its buffer tree. The enable's setup belongs to shift mode, whose
# 10 ns period it meets.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Synthesis ties the scan pins of every flop; the enable comes from its port
proc connect_scan_enable {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        $pin disconnect
        $pin connect $scan_enable
        incr count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Slew repair by sizing
# ------------------------------------------------------------------------------

# repair_design on global-route parasitics stopped with GRT-0183 (heap
# underflow in the incremental maze route of the first new buffer's net)
# in both levels' trials, so slew and capacitance misses found on routed
# parasitics are mended here: each violator's driver becomes the next larger
# drive of its cell (scan flops included, whose larger drives keep the same
# pins), and a driver with none gets a BUFx4 beside it for all its loads.
# Run inside an incremental global route. Returns the count of changes.
proc upsize_violator_drivers {} {
    global dont_use_cells
    tee -variable messages -quiet {report_check_types -max_slew -max_capacitance -violators}
    set block [ord::get_db_block]
    set seen {}
    set changed 0
    foreach line [split $messages "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name]} continue
        dict set seen $cell_name 1
        set master [get_property $cell ref_name]
        if {![regexp {^(.*x)(\d+)(p\d+)?(_ASAP7_75t_(R|L|SL))$} $master -> stem drive fraction suffix]} continue
        set done 0
        for {set larger [expr {$drive + 1}]} {$larger <= 16} {incr larger} {
            set candidate $stem$larger$suffix
            if {[get_lib_cells -quiet */$candidate] eq ""} continue
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $candidate]} { set barred 1 }
            }
            if {$barred && ![string match SDFH* $candidate]} continue
            replace_cell $cell $candidate
            set done 1
            break
        }
        if {!$done} {
            # The driver moves to a new net that feeds the buffer, and the
            # buffer takes over the old net with all its loads. Names carry
            # the stage, so that a later stage adds new ones.
            set tag [file rootname [file tail [info script]]]_[incr ::slew_buffer_index]
            set output [sta::sta_to_db_pin $driver]
            set old_net [$output getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] slew_buffer_$tag]
            set new_net [odb::dbNet_create $block slew_net_$tag]
            $output disconnect
            $output connect $new_net
            [$buffer findITerm A] connect $new_net
            [$buffer findITerm Y] connect $old_net
            foreach supply {VDD VSS} {
                set supply_pin [$buffer findITerm $supply]
                if {$supply_pin ne "NULL"} { $supply_pin connect [$block findNet $supply] }
            }
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        incr changed
    }
    return $changed
}
