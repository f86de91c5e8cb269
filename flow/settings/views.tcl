# hand-off views, with the extraction rules of each corner
set view_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
