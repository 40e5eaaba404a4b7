# ============================================================================
# views.tcl
# Lane and SRAM views for the top stages
# ============================================================================

set lane_views $::env(LANE_VIEWS)

proc read_top_lefs {} {
    global platform_dir lane_views
    read_cell_lefs
    read_lef $platform_dir/lef/fakeregfile_32x46.lef
    read_lef $lane_views/rxfe_lane.lef
}

proc read_top_libs {} {
    global lib_dir lane_views
    read_cell_libs
    read_liberty $lib_dir/fakeregfile_32x46.lib
    read_liberty $lane_views/rxfe_lane_SS.lib
}
