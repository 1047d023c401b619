/^    - s_axis_tdata\[3\] /{
  s/s_axis_tdata\[3\]/s_axis_tdata[4]/g
  b
}
/^    - s_axis_tdata\[4\] /s/s_axis_tdata\[4\]/s_axis_tdata[3]/g
