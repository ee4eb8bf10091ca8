# Constraint checks of ktf after synthesis

# Check each mode in a session of its own, since the modes' clocks and case analysis differ
set odb $::env(OBJECTS_DIR)/sdc_check.odb
write_db $odb
foreach mode {flow func shift} {
    exec env SDC_CHECK_MODE=$mode SDC_CHECK_ODB=$odb $::env(OPENROAD_EXE) -no_splash -exit \
        $::env(FLOW_DIR)/sdc_check.tcl >@ stdout 2>@ stderr
}
file delete $odb
