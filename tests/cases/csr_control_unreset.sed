# CTRL without its reset value: hdmi_hpd, panel_vdd_en and panel_bl_en then
# stay unknown until software writes CTRL.
/control <= 6'b000010;/d
