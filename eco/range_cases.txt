# release 2.1 cases (programmable equalizer code range), run by the release 2.1 bench after the release 2.0 cases
range_resets        reset values and reserved bits as in resets, with GAIN_RANGE, TILT_RANGE and IRQ_EN[7]
range_pinned        gain pinned at GAIN_MAX and tilt at TILT_MIN for five dwells, both released at the first update after the errors change sign
range_narrow        range narrowed under the codes with the loop on and with the loop off, then widened, codes unmoved by the writes
range_inverted      minimum above maximum for gain and tilt, with the loop on and off, then a proper range
range_enable        CODE_INIT above GAIN_MAX and below TILT_MIN at one rise of CTRL.EN, below GAIN_MIN and above TILT_MAX at the next, levels invalid after it
range_held          GAIN_RANGE and TILT_RANGE writes held off by a dwell end, whose strobe keeps the old range
range_irq           range at reset values, rne result above 1023 sets STATUS.RANGE and irq, cleared, kept clear on target, masked by IRQ_EN
range_core_reset    rst_core_n under a held-off GAIN_RANGE write, which is performed after the release, then bring-up again
range_port_reset    rst_reg_n under a held-off GAIN_RANGE write, which is dropped
