# SHA-256 of every revision patch; make applies a patch only with its sum here
e6291139b18b4f78722130a62a4016bce4e5ed928103d3c5672f37954d520e80  eco/bench.patch
8b973f6b690a914d113542e72c7fff785a2fb47bd47a6532f5ce467595e6f12b  eco/model.patch
f2b799948ca16ec07d4ba3634abe7157918a4c3ce6befdb0f6851f26736b2687  eco/rtl.patch
32c14f5856c1bbede2220c5ddb41c8b5c0eb3b076d3efd5a4b6bdb286d145c3e  eco/rev3/bench.patch
5f6963a64a84c74ab5bca863006dfcb269f750b4bd417ea37f0ab2b8e8cda67d  eco/rev3/model.patch
880a287343f58943128f35c8e9117778d40b388311fff8847a90972119777c4e  eco/rev3/rtl.patch
