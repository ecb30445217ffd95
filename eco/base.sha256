# The frozen flow's routed top as signed off for release 1.0 at e32784b: the routed DEF's digest is
# the one that sign-off recorded among its inputs; the routed netlist's was taken from the same
# rebuild. The GDS is left out, because its stream holds the time at which it was written.
a1333372c4c414c9248a98708d284d32d9995ee4ba63e6dada9a4b842ca5d60f build/toppnr/5_2_route.def
