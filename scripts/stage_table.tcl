# SECTION
proc section_lines {path title} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    set start -1
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        if {[string trim [lindex $lines $i]] eq $title && [regexp {^-{3,}\s*$} [lindex $lines [expr {$i + 1}]]]} {
            set start [expr {$i + 2}]
            break
        }
    }
    if {$start < 0} {
        error "no section \"$title\" in $path"
    }
    set end [llength $lines]
    for {set i $start} {$i < [llength $lines] - 1} {incr i} {
        set next [lindex $lines [expr {$i + 1}]]
        if {[string trim [lindex $lines $i]] ne "" && [regexp {^(-{3,}|={3,})\s*$} $next]} {
            set end $i
            break
        }
    }
    lrange $lines $start [expr {$end - 1}]
}

# TABLES
proc simple_table_columns {border} {
    set columns {}
    foreach run [regexp -all -inline -indices {=+} $border] {
        lappend columns $run
    }
    return $columns
}

proc split_simple_row {line columns} {
    set cells {}
    set count [llength $columns]
    for {set c 0} {$c < $count} {incr c} {
        lassign [lindex $columns $c] first last
        if {$c == $count - 1} {
            set last end
        } else {
            set next [lindex $columns [expr {$c + 1}] 0]
            set last [expr {$next - 1}]
        }
        lappend cells [string trim [string range $line $first $last]]
    }
    return $cells
}

# Rows of the simple table that starts at a border line; a row whose first cell is empty continues the one above.
proc read_simple_table {lines start} {
    set columns [simple_table_columns [lindex $lines $start]]
    set borders 1
    set rows {}
    set header {}
    for {set i [expr {$start + 1}]} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*=[=\s]*$} $line]} {
            incr borders
            if {$borders == 3} {
                return [list $header $rows [expr {$i + 1}]]
            }
            continue
        }
        if {[string trim $line] eq ""} continue
        set cells [split_simple_row $line $columns]
        if {$borders == 1} {
            set header $cells
            continue
        }
        if {[lindex $cells 0] eq "" && [llength $rows] > 0} {
            set previous [lindex $rows end]
            set merged [lmap old $previous new $cells { string trim "$old $new" }]
            lset rows end $merged
        } else {
            lappend rows $cells
        }
    }
    error "simple table at line [expr {$start + 1}] of the section has no closing border"
}

proc read_list_table {lines start} {
    set rows {}
    set header_rows 0
    set i [expr {$start + 1}]
    for {} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s+:header-rows:\s*([0-9]+)} $line -> header_rows]} continue
        if {[regexp {^\s+:} $line] || [string trim $line] eq ""} continue
        break
    }
    for {} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s} $line]} break
        if {[regexp {^\s*\*\s+-\s*(.*)$} $line -> text]} {
            lappend rows [list [string trim $text]]
        } elseif {[regexp {^\s*-\s*(.*)$} $line -> text]} {
            set row [lindex $rows end]
            lappend row [string trim $text]
            lset rows end $row
        } elseif {[llength $rows] > 0} {
            set row [lindex $rows end]
            lset row end [string trim "[lindex $row end] [string trim $line]"]
            lset rows end $row
        } else {
            error "list-table line not understood: $line"
        }
    }
    if {$header_rows != 1} {
        error "list-table needs exactly one header row"
    }
    list [lindex $rows 0] [lrange $rows 1 end] $i
}

proc cell_patterns {text} {
    set literals [regexp -all -inline {``([^`]+)``} $text]
    if {[llength $literals] > 0} {
        set patterns {}
        foreach {whole inner} $literals {
            lappend patterns {*}[split [string map {, " "} $inner]]
        }
    } else {
        set patterns [split [string map {, " "} $text]]
    }
    lsearch -all -inline -not -exact $patterns ""
}

# STAGES
# The stage table is the first table of the section whose header names a stage and its registers. Table markup
# that is not read here is an error, so a table is never skipped silently.
proc read_stage_table {path} {
    set lines [section_lines $path "Pipeline stages"]
    set tables {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*=+(\s+=+)+\s*$} $line]} {
            lassign [read_simple_table $lines $i] header rows next
            lappend tables [list $header $rows]
            set i [expr {$next - 1}]
        } elseif {[regexp {^\.\.\s+list-table::} $line]} {
            lassign [read_list_table $lines $i] header rows next
            lappend tables [list $header $rows]
            set i [expr {$next - 1}]
        } elseif {[regexp {^\s*\+[-=+]+\+\s*$} $line] || [regexp {^\.\.\s+(csv-)?table::} $line]} {
            error "table markup at line [expr {$i + 1}] of the section is not read"
        }
    }

    foreach table $tables {
        lassign $table header rows
        set stage_column [lsearch -regexp -nocase $header {stage}]
        set register_column [lsearch -regexp -nocase $header {register}]
        set kind_column [lsearch -regexp -nocase $header {^(kind|type|class|datapath)}]
        if {$stage_column < 0 || $register_column < 0} continue
        set stages {}
        foreach row $rows {
            if {[llength $row] != [llength $header]} {
                error "stage table row has [llength $row] cells, header [llength $header]: $row"
            }
            set name [regsub -all {\s+} [string map {`` {}} [lindex $row $stage_column]] " "]
            set datapath 1
            if {$kind_column >= 0} {
                set datapath [regexp -nocase {datapath} [lindex $row $kind_column]]
            }
            set patterns [cell_patterns [lindex $row $register_column]]
            if {$name eq "" || [llength $patterns] == 0} {
                error "stage table row without a stage or a pattern: $row"
            }
            lappend stages [list $name $datapath $patterns]
        }
        if {[llength $stages] == 0} {
            error "stage table in $path has no rows"
        }
        return $stages
    }
    error "no stage table with stage and register columns in \"Pipeline stages\" of $path"
}
