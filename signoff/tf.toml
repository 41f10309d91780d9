include = "signoff/marimba_rlm.common.toml"
design = "design.json"
[files]
synth = "build/synth/marimba_rlm.v"
odb = "build/eco/marimba_rlm.odb"
gds = "build/eco/marimba_rlm.gds"
[frozen]
start = "build/route/marimba_rlm.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M2", "V2"]
reason = "test"
