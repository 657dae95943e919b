# ----------------------------------------------------------------------------
# rtl_mux_single_sample.sed  Clock mux legs opening on one sample
# ----------------------------------------------------------------------------

# Applied to rtl/ftu_clock_gfmux.v, this gives back the mux in which a leg
# requests while the other leg's last stage is off and opens on its first
# sample. A clk_sel changed back while a request is in a leg's synchronizer
# then opens both legs, and the clock_bounce run must fail.
s/^\( *assign leg0_request = ~select & \)~leg1_busy;/\1~leg1_on;/
s/^\( *assign leg1_request =  select & \)~leg0_busy;/\1~leg0_on;/
s/^\( *\.D *(\)leg\([01]\)_confirm_qn),/\1leg\2_sync_qn),/
