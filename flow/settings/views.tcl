# hand-off views, with the extraction rules of each corner
set view_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
# the constraints of each mode, as the SDC selects them by SIGNOFF_MODE, written at the slow corner on its
# extraction, as sign-off reads them
set view_modes {func shift}
set view_mode_corner ss_100C_1v60
