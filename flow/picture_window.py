import pya


# a window in microns zooms onto one corner, such as the energy macros
def save_image(view, image, window):
    if window:
        left, bottom, right, top = map(float, window.split())
        view.zoom_box(pya.DBox(left, bottom, right, top))
        view.save_image(image, 900, round(900 * (top - bottom) / (right - left)))
    else:
        view.zoom_fit()
        view.save_image(image, 900, 900)
