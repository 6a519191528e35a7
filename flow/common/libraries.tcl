# ==============================================================================
# libraries.tcl  Technology, cell, macro and block views of a stage
# ==============================================================================
# A stage may name its own Liberty files in 'libraries' before sourcing this;
# the slow corner of the synthesis settings is the default.
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
if {![info exists libraries]} {
    set libraries $::env(LIB_FILES)
}

# OpenSTA passes no rising edge through an ICG that SE holds open, because
# the condition of its falling-only arc disables the default arc, and shift
# mode then loses every gated register. The flow reads a copy of each
# sequential library without that condition, written to the stage's folder.
file mkdir $::env(STAGE_DIR)/liberty
foreach lib $libraries {
    if {[file extension $lib] eq ".lib" && [string match "*_SEQ_*" [file tail $lib]]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text]} {
            set lib $::env(STAGE_DIR)/liberty/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
        }
    }
    read_liberty $lib
}

# The top reads the partition as a block placed from its own run.
if {$::env(DESIGN_NAME) eq "cdf_top"} {
    read_lef $::env(PORT_VIEWS)/cdf_port.lef
    read_liberty $::env(PORT_VIEWS)/cdf_port_slow.lib
}
