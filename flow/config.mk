# Flow settings

DESIGN := txe
THREADS := 8

# Synthesis
CLOCK_PERIOD := 1176
SYNTH_ABC_SCRIPT := flow/abc_delay.script
SYNTH_NOABC := 1

# Floorplan
# The outline was fixed at RTL freeze: the synthesized cells then took 10,578 um2, which with the macros
# at 53% and a 2:1 die gave a core of 306.72 x 151.20 um on whole groups of eight rows and sites.
# scripts/check_floorplan.py holds the floorplan to the utilization and aspect targets.
CORE_UTILIZATION := 53
CORE_ASPECT := 2.0
DIE_SIZE := 311.04 155.52
CORE_MARGIN := 2.16
MACRO_CHANNEL := 10
MACRO_HALO := 2

# Placement
PLACE_DENSITY := 0.62

# Routing layers
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
SUPPLY_PIN_LAYER := M9

# Global-route capacity kept back on each layer, more on the crowded lower layers (runs 34 and 36)
ROUTE_ADJUSTMENTS := M2 0.50 M3 0.40 M4 0.35 M5 0.15 M6 0.15 M7 0.15

# Detailed routing on 12 threads, to the router's own end of 64 passes or no violation
ROUTE_THREADS := 12
ROUTE_ITERATIONS := 64

# ECO: routing passes on the changed nets, with every other net held as it is
ECO_ROUTE_ITERATIONS := 8
