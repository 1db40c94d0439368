# Written by scripts/rc_ratio.py from build/trial15/t100/parasitics/ss_100C_1v60.spef and the files named below: the ratio of each
# RC corner's total wire resistance and capacitance to max RC's, over all nets of one routed
# layout extracted with the kit's rules of each corner (calibration record).
# max: 89243 nets, 1232.53 (1 PF), 1.15382e+07 (1 OHM) in all.
# min: build/trial15/t100/parasitics/ff_n40C_1v95.spef, 977.734 and 8.83985e+06 in all.
# nom: build/trial15/t100/parasitics/tt_025C_1v80.spef, 1117.28 and 9.95621e+06 in all.
set wire_rc_scale {
    max {1.0 1.0}
    nom {0.8629 0.9065}
    min {0.7661 0.7933}
}
