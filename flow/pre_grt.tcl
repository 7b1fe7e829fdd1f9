set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# met1 to met3 keep 10%, 10% and 15% of their tracks back for detailed
# routing, where the platform keeps 20%. The nets of the ADC registers
# climb from the south channel through the gap between C1 and H1, and the
# register map's logic crowds the band just above the clock hub. At 20%
# both overflow by a track on a few edges, and at these values they route
# clean in detail.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.15
