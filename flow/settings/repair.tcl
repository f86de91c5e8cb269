# timing repair
set setup_margin 0.0
set hold_margin 0.1
