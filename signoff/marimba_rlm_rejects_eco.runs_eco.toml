design = "build/eco_design.json"
