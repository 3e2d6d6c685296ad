90a3cb4e62726a1689a7f8c84775369b7fae1050568f5398ab0c61f4d79e62a7  build/wimberley_drr/flow/results/asap7/wimberley_drr/base/6_final.def
ab0bdb4fa6df47e7fc4ddbaf41165933939610092ececb64bdff3d6698cf38f9  build/wimberley_drr_lanes3/flow/results/asap7/wimberley_drr/base/6_final.def
6121b7fb4e4ab3498f65d36607ac9b38dd9ca2de8427338c5e626a3b0da4956f  build/wimberley_drr_lanes4/flow/results/asap7/wimberley_drr/base/6_final.def
