# Routing settings
set route_threads 12

# Share of each layer's tracks kept back from global routing. M2 carries the
# pin access of every cell, so it keeps the most free to spare the detailed
# router's repair passes.
set layer_adjustments {M2 0.45 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set congestion_iterations 60

# repair at global route (ps)
set grt_setup_margin 0
set grt_hold_margin 5

# detailed route
set droute_end_iteration 64

# filler and decap cells of every threshold flavour in the block
set fill_cells {}
foreach vt {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# timing ECO on the routed block (ps, um)
set eco_setup_margin 5
set eco_hold_margin 2
# Setup swaps go on until 3 ps past zero, since sign-off read route-6's
# worst path 1.4 ps below the ECO's own figure.
set eco_setup_target 3
