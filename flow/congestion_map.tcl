source [file join [file dirname [info script]] settings.tcl]

# The routing congestion map of a placed stage, as the viewer's heat map
# shows it: global routing on the stage's DEF, then each gcell's use of its
# tracks. The viewer fills the map only when it runs, so this script runs
# under openroad -gui with an offscreen display.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_MAP)
exit
