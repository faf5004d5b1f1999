1f4826a556646b5d81ba6c4d53777138e9199591d69d5303e60fdc0fa17ef47d  build/synth/scr_top.synth.v
a888a0236d3558e1841331837b0cb9709cbf65a3df4724cbbc4935f8b8bf0a96  build/scr_a/final/scr_top.def
23d94caa1fac9fdd8b60d2e1db6617e0623e6e5cd250e60a1a12061f4ff0ce7a  build/scr_b/final/scr_top.def
