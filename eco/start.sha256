8e1dc8ad790414e4f105243792b34d068dfed80fdc2882c0ba05ad99b5d7a10b  release 1.1 final database (route-ch3-12, tag release-1.1)
