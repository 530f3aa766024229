# Setup margin of this stage's repairs. The stage ended at -0.1 ps with none, and the extracted
# detailed route read -7.0 ps (run 34), worst at the fill gates' enables from fill_valid, which
# flavour swaps alone could take only to -4.1 ps. The ECO cannot route a few changed nets alone
# here (DRT-1231 on an untouched flop), and its reroute of every wire cost more than it gained.
set route_setup_margin_ps 10.0
