# one VDD bump 2 um off the floorplan's
s/\["M9", 311\.080, 103\.080\]/["M9", 311.080, 101.080]/
