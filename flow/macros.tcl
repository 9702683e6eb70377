# Macro placement

source [file join [file dirname [info script]] bands.tcl]
set edges [band_edges]

# Pins of every macro lie on its west edge in R0. Macros are placed in pairs,
# MY then R0, so that both face one pin channel; the backs of two pairs abut.
set channel $::bands(channel)

# Find a macro by its instance name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Find every macro of a memory, in column order
proc find_columns {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "${pattern}(\\d+)\\.u_macro\$" [$inst getName] -> column]} {
            lappend found [list $column $inst]
        }
    }
    if {[llength $found] == 0} {
        utl::error FLW 4 "no macro matches $pattern"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Place a row of macros in facing pairs and block their pin channels
proc place_row {insts x y channel} {
    set block [ord::get_db_block]
    set index 0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        puts [format "macros: %-45s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
        set x [expr {$x + $width}]
        if {$orientation eq "MY" && $index + 1 < [llength $insts]} {
            odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
                [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu [expr {$y + $height}]]
            set x [expr {$x + $channel}]
        }
        incr index
    }
    return $x
}

# Replay buffer: one row of ten, each column's two rows facing one channel
set replay {}
for {set column 0} {$column < 5} {incr column} {
    foreach row {0 1} {
        lappend replay [find_macro "*u_replay.u_ram_r${row}_c${column}.u_macro"]
    }
}
place_row $replay [dict get $edges replay_x0] [dict get $edges middle_y0] $channel

# Receive buffer: two rows beyond the stage-2 channel
# Synthesis drops a column whose read data is never used, so the rows take
# whatever columns are left, the lower row first.
set middle_y [dict get $edges middle_y0]
set columns [find_columns {u_rx_buffer\.u_mem_c}]
set split [expr {([llength $columns] + 1) / 2}]
place_row [lrange $columns 0 [expr {$split - 1}]] [dict get $edges buffer_x0] $middle_y $channel
place_row [lrange $columns $split end] [dict get $edges buffer_x0] [expr {$middle_y + 33.6}] $channel

# PHY FIFOs along the north edge, each centred in its half
foreach fifo {u_tx_fifo u_rx_fifo} half {0 1} {
    set x [dict get $edges [expr {$half ? "rx_fifo_x0" : "tx_fifo_x0"}]]
    place_row [find_columns "${fifo}\\.u_mem_c"] $x [dict get $edges fifo_y0] $channel
}

# Credit pools in the south-east corner
# They stand east of the receive buffer, so that the inject port below the
# buffer reaches the south edge without passing between macros.
place_row [find_columns {u_credit_pool\.u_bank_}] [dict get $edges pool_x0] [dict get $edges core_y0] $channel
