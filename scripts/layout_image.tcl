# Writes PNG, a picture of the design in ODB. VIEW picks what it shows:
#   density (default)  macros, blockages and the cell density in 3 um bins
#   rudy               macros and the router-free congestion estimate (RUDY) in 3 um bins
#   routed             every routing layer, macros and cells
read_db $::env(ODB)
set view density
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
    set view $::env(VIEW)
}
if {[lsearch -exact {density rudy routed} $view] < 0} {
    puts "unknown VIEW $view"
    exit 1
}
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    switch $view {
        density {
            gui::set_display_controls "Layers/M3" visible true
            gui::set_display_controls "Heat Maps/Placement Density" visible true
            gui::set_heatmap Placement GridX 3
            gui::set_heatmap Placement GridY 3
            gui::set_heatmap Placement ShowLegend 1
            gui::set_heatmap Placement rebuild
            gui::set_display_controls "Misc/Instances/Blockages" visible true
        }
        rudy {
            gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
            gui::set_heatmap RUDY GridX 3
            gui::set_heatmap RUDY GridY 3
            gui::set_heatmap RUDY ShowLegend 1
            gui::set_heatmap RUDY rebuild
        }
        routed {
            gui::set_display_controls "Layers/*" visible true
            gui::set_display_controls "Nets/*" visible true
            gui::set_display_controls "Shape Types/*" visible true
        }
    }
    save_image -resolution 0.4 $::env(PNG)
} false
