{
  "top": "kept_register_bad",
  "files": [
    "tests/cases/rdc_kept_register/kept_register.sv"
  ]
}
