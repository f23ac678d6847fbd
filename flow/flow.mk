# rules for this area
