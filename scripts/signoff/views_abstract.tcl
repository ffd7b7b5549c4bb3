# ==============================================================================
# views_abstract.tcl : hand-off LEF and Liberty read back
# ==============================================================================

# Run from the project root as:
#   LEVEL=vsc_pipe VIEWS=build/flow/views/vsc_pipe openroad -no_init -exit scripts/signoff/views_abstract.tcl

proc fail {message} {
    puts "FAIL views: $message"
    exit 1
}

# Runs a read and returns its status, result and messages.
proc captured {script} {
    utl::redirectStringBegin
    set code [catch {uplevel 1 $script} result]
    set text [utl::redirectStringEnd]
    return [list $code $result $text]
}

proc messages {text pattern} {
    return [lsearch -all -inline -regexp [split $text "\n"] $pattern]
}

foreach name {LEVEL VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set views $::env(VIEWS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corners {
    slow {voltage 1.08 temperature 125}
    typ  {voltage 1.20 temperature 25}
    fast {voltage 1.32 temperature -40}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef $views/$level.lef
set files [list $tech_lef $lef]
foreach corner [dict keys $corners] {
    lappend files $views/${level}_$corner.lib
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$level: $file is missing or empty"
    }
}
puts "views: $level abstract from $views"

set failures 0

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

read_lef $tech_lef
lassign [captured {read_lef $lef}] code result text
puts -nonewline $text
if {$code} {
    fail "$level: read_lef $lef stopped: $result"
}
set warnings [messages $text {^\[(WARNING|ERROR|CRITICAL)}]
if {[llength $warnings]} {
    puts "FAIL views: $level LEF read with [llength $warnings] warnings"
    incr failures
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$level: $lef holds no macro $level"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    lappend lef_pins [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
if {[llength $lef_pins] == [llength $supplies]} {
    fail "$level: macro $level has no signal pins"
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "pass views: %s LEF class %s, %.2f x %.2f um, %d signal pins, supplies %s" \
          $level [$master getType] $width $height [expr {[llength $lef_pins] - [llength $supplies]}] [lsort $supplies]]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Every view names its library after the level, so the second and third
# reads warn that the library exists (STA-1140). That warning alone is
# expected. Each library is then found by its file.

define_corners {*}[dict keys $corners]
set clock_to_output {}
foreach corner [dict keys $corners] {
    set file [file normalize $views/${level}_$corner.lib]
    lassign [captured {read_liberty -corner $corner $file}] code result text
    puts -nonewline $text
    if {$code || $result == 0} {
        fail "$level: read_liberty $file stopped: $result"
    }
    set warnings [messages $text {^\[(WARNING|ERROR|CRITICAL)}]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1140\].* library \S+ already exists}]
    if {[llength $warnings]} {
        puts "FAIL views: $level $corner Liberty read with [llength $warnings] warnings"
        incr failures
    }

    set library {}
    foreach candidate [get_libs *] {
        if {[file normalize [get_property $candidate filename]] eq $file} {
            set library $candidate
        }
    }
    set cell {}
    foreach candidate [get_lib_cells -quiet */$level] {
        if {[get_property $candidate library] eq $library} {
            set cell $candidate
        }
    }
    if {$library eq "" || $cell eq ""} {
        fail "$level: $file holds no cell $level"
    }

    # A bus is listed both whole and by bit, and the bits are compared. The
    # timing model writes the supplies as plain inputs, so they count too.
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set buses [lsort -unique [lmap name $names {
        if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
        set bus
    }]]
    set lib_pins [lsort [lmap name $names {
        if {$name in $buses} continue
        set name
    }]]
    set only_lef [lmap pin $lef_pins {if {$pin in $lib_pins} continue; set pin}]
    set only_lib [lmap pin $lib_pins {if {$pin in $lef_pins} continue; set pin}]
    if {[llength $only_lef] || [llength $only_lib]} {
        puts "FAIL views: $level $corner Liberty pins differ from the LEF,\
              [llength $only_lef] only in LEF [lrange $only_lef 0 4],\
              [llength $only_lib] only in Liberty [lrange $only_lib 0 4]"
        incr failures
    } else {
        puts "pass views: $level $corner Liberty has the LEF's [llength $lib_pins] pins"
    }

    # Operating point and the slowest clock-to-output arc, from the text
    set channel [open $file]
    set content [read $channel]
    close $channel
    set voltage     [dict get $corners $corner voltage]
    set temperature [dict get $corners $corner temperature]
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $content -> nominal_voltage] ||
        ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $content -> nominal_temperature]} {
        puts "FAIL views: $level $corner Liberty states no nominal voltage or temperature"
        incr failures
    } elseif {abs($nominal_voltage - $voltage) > 0.005 || abs($nominal_temperature - $temperature) > 0.5} {
        puts "FAIL views: $level $corner Liberty is at $nominal_voltage V, $nominal_temperature C,\
              not $voltage V, $temperature C"
        incr failures
    } else {
        puts "pass views: $level $corner Liberty at $nominal_voltage V, $nominal_temperature C"
    }
    set tables [regexp -all -inline \
        {timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*"([^"]+)"} \
        $content]
    set slowest {}
    foreach {match values} $tables {
        foreach value [split $values ", "] {
            if {[string is double -strict $value] && ($slowest eq "" || $value > $slowest)} {
                set slowest $value
            }
        }
    }
    if {$slowest eq ""} {
        puts "FAIL views: $level $corner Liberty has no clock-to-output arc"
        incr failures
        continue
    }
    dict set clock_to_output $corner $slowest
    puts [format "figure views: %-8s %-4s clock_to_output_max %7.3f ns over %d arcs" \
              $level $corner $slowest [expr {[llength $tables] / 2}]]
}

# ------------------------------------------------------------------------------
# Corner order
# ------------------------------------------------------------------------------
# A view written with another corner loaded takes that corner's arcs, so the
# slowest clock-to-output must fall from slow through typical to fast.

if {[dict size $clock_to_output] == 3} {
    set slow [dict get $clock_to_output slow]
    set typ  [dict get $clock_to_output typ]
    set fast [dict get $clock_to_output fast]
    if {$slow > $typ && $typ > $fast} {
        puts [format "pass views: %s clock-to-output falls from slow to fast (%.3f, %.3f, %.3f ns)" $level $slow $typ $fast]
    } else {
        puts [format "FAIL views: %s clock-to-output does not fall from slow to fast (%.3f, %.3f, %.3f ns)" $level $slow $typ $fast]
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "views: $level abstract read back"
