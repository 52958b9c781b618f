package require json

# RTL of a level as its design file lists it, or every rtl/*.sv with the
# packages first while that file is not written yet
proc design_files {name} {
    set path designs/$name.json
    if {[file exists $path]} {
        set channel [open $path]
        set design [json::json2dict [read $channel]]
        close $channel
        return [dict get $design files]
    }
    set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
    set modules [lsort [glob -nocomplain rtl/*.sv]]
    return [concat $packages [lmap file $modules { expr {$file in $packages ? [continue] : $file} }]]
}
