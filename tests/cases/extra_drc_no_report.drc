source($input, $topcell)
report("extra_drc_no_report", "#{$report}.elsewhere")
input(8, 0).with_area(nil, 0.09).output("M1.d", "Min. Metal1 area = 0.09")
