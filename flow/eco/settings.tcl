# ECO settings

# New cells go on a free site within this reach of their start, with this clearance to routed Metal1 and Metal2
set eco_reach 150.0
set eco_clearance 0.3


# Routes of the changed nets, each giving the nets that the one before moved priority
set eco_route_rounds 5

# A new register joins a chain ahead of a register on its clock within this reach
set eco_chain_reach 150.0

# SRAM macros whose pins get the Metal2 blockage of a metal-only ECO
set eco_sram_masters RM_IHPSG13_2P_*

# A taken spare flip-flop stands away from its neighbours, so its chain anchor may lie as far as the chip's
# spare reach
set eco_spare_chain_reach 350.0
