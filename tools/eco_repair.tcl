# Resizing step of the ECO round (flow/eco_setup.tcl), in the layout tool's own terms: repair_timing limited to
# cell sizes (-sequence size, which also keeps cells where they stand), without the closing steps that change the
# clock tree (-skip_last_gasp). The margin comes from the caller as eco_setup_margin.
repair_timing -setup -setup_margin $::eco_setup_margin -sequence size -skip_last_gasp -verbose
