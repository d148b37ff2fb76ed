source flow/settings.tcl

set build $::env(BUILD)
set_thread_count $thread_count
read_db $build/5_eco_vt.odb

# DATABASE, DEF AND NETLIST
# Taps and fill have no function, so the netlist leaves them out.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# GDS
# The macros have no layout in the kit, so their cells stay empty in the stream.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
exec $::env(PYTHON_EXE) flow/stream_gds.py \
    --tech $platform_dir/KLayout/asap7.lyt \
    --def $build/6_final.def \
    --top $design_name \
    --lef {*}$lefs \
    --gds {*}$gds_files \
    --allow-empty {^fake(ram|regfile)} \
    --out $build/6_final.gds >@ stdout 2>@ stderr

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::show [format {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -area {%s} -width 2400 %s
} $area $build/6_final.png] false
