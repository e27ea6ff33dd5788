source($input, $topcell)
report("extra_drc_cut_report", "#{$report}.full")
input(8, 0).with_area(nil, 0.09).output("M1.d", "Min. Metal1 area = 0.09")
File.write($report, "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <categories>\n  <category>\n   <name>M1.d</name>\n")
