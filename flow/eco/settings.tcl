# ECO settings

# New cells go on a free site within this reach of their start, with this clearance to routed Metal1
set eco_reach 100.0
set eco_clearance 0.3
set eco_prefix eco1_
set eco_watch 60.0
set eco_route_rounds 3
