fits
u_select.fits
gen_port[0].u_scheduler.u_select.fits
gen_port[1].u_scheduler.u_select.fits
gen_port[2].u_scheduler.u_select.fits
gen_port[3].u_scheduler.u_select.fits
gen_port[4].u_scheduler.u_select.fits
gen_port[5].u_scheduler.u_select.fits
