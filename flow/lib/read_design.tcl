# A database for the checks: an .odb as written by the flow, or a .def read with the kit's LEFs and any in CHECK_LEFS

proc read_design_file {path} {
    if {[file extension $path] ne ".def"} {
        read_db $path
        return
    }
    read_lef $::kit_tech_lef
    foreach flavour {L SL R} {
        read_lef [kit_cell_lef $flavour]
    }
    if {[info exists ::env(CHECK_LEFS)]} {
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
    }
    read_def $path
}
