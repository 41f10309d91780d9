design = "design.json"
