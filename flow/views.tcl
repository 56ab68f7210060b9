# Kit views for every stage

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set_thread_count $threads
