# laypnr: the functional ECO's repairs, on the placement's wires and on extracted ones, price
# area low against period. The ECO's few new gates stand in a core with room to spare, and at
# the default price (1.2% of area for 1% of period) both repairs stopped with room left and the
# stepping's counters still 32 to 49 ps short (RSZ-9933, which names 10 to 30 for such a core).
set_opt_config -area_per_period 20
