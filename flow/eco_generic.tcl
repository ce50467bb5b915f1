yosys -import
source [file join [file dirname [info script]] config.tcl]
source $macro_list

# the netlist before technology mapping and ABC, so that a change of the RTL stays local in it
read_liberty -lib -overwrite $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty -lib -overwrite $lib }
set sources [lsort [glob $::env(ECO_GENERIC_RTL)/*.sv]]
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design
synth -flatten -top $design -noabc
opt -purge
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_GENERIC_OUT)
