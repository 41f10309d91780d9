# Written by make from the patched design file with the extra runs as its bench list.
design = "build/eco_design_runs.json"
