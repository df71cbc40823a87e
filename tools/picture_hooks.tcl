# The layout tool writes its global route's wires with a command of its own.
proc ::hook_write_wires {file} {
    write_global_route_segments $file
}
