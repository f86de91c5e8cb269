# eco rounds of repair and routing
set eco_rounds 3
