# Cell models from Liberty

yosys -import

# Read the slow-corner Liberty of the flow's cell flavours
source flow/platform.tcl
foreach vt {LVT SLVT} {
    foreach lib $libs($vt,SS) {
        puts "cell_models: reading [file tail $lib]"
        read_liberty -ignore_miss_func -overwrite $lib
    }
}

# Write every cell with a function as a Verilog module
set models $::env(CELL_MODELS)
write_verilog -noattr $models
puts "cell_models: written to $models"
