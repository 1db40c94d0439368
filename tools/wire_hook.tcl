# laypnr scales each layer's capacitance in global-route estimates between a lone and a
# crowded factor by the use of its gcells. OpenROAD's set_layer_rc has no such option.
proc set_crowding {lone crowded} {
    foreach layer {met1 met2 met3 met4} {
        set_layer_rc -layer $layer -crowding [list $lone $crowded]
    }
}
