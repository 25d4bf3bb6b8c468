include = "signoff/acl_bank.limits.toml"
design = "designs/acl_bank.json"

[files]
synth = "build/acl_bank/1_synth.v"
odb = "build/acl_bank/6_final.odb"
gds = "build/acl_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acl_bank_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
