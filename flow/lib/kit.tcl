# Reading the ASAP7 kit, the design and its databases

proc read_kit {} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }

    # slow and fast corners; the SRAMs' typical views serve both
    define_corners slow fast
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_libs_only {} {
    global slow_libs fast_libs macro_libs

    define_corners slow fast
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
}

# Wire parasitics for estimates before extraction. The platform's clock wire
# figure assumes thin layers; our tree runs on M5 to M7.
proc set_kit_rc {} {
    global platform_dir

    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer M5
}

proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc open_stage {odb} {
    read_libs_only
    read_db $odb
}

proc save_stage {odb} {
    file mkdir [file dirname $odb]
    write_db $odb
}

# Instances of a master, sorted by name
proc insts_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
