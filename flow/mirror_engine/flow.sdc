# Mirror engine, constraints of the flow
# The flow times the functional constraints with one change. scan_en is left free rather
# than held low, so that the shift paths into every flop's scan input stay timed and get
# their hold repair at every stage. Its own paths to the scan enables are held to the
# shift budget instead of the functional period: in functional operation scan_en is held
# low (sign-off's functional mode holds it by case analysis), and in shift it has the
# scan clock's 40 ns period less the tester's 12 ns (constraints/mirror_engine.shift.sdc).
# Sign-off reads the two mode files alone. The flow copies this file to its results, so
# the functional file is named by FUNC_SDC (flow/mirror_engine/config.mk).
source $::env(FUNC_SDC)

# scan_en is static in functional operation; the functional file holds it low, and here it
# is free again and its paths get the shift budget
unset_case_analysis [get_ports scan_en]
set_max_delay 28.0 -from [get_ports scan_en]

# The scan inputs likewise, for the hold repair of the chains' first hops
unset_case_analysis [get_ports scan_in*]
set_max_delay 28.0 -from [get_ports scan_in*]
