{
  "top": "teak_ct",
  "files": ["rtl/teak_ct.sv"]
}
